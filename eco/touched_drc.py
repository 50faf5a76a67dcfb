"""The router's own checker on the spliced layout, around the touched nets, for the next round.

In ECO_ROUTE_MODE=cleared the held route runs in rounds. After each round this step opens the
spliced database, where every net is a regular net again, and runs the detailed router's checker
(drt::check_drc) on the area of the touched nets' wires and the new cells, bloated by MARGIN.
A marker reported there is looked at again in a small box around it, and one that does not come
back is a tile-edge artefact of the checker and is listed as such. A confirmed marker with a
touched net among its sources becomes a keep-out of the next round (eco/route_held.py). The
exit status is 0 with no confirmed marker, 3 when keep-outs were added, and 1 for a confirmed
marker that no keep-out can move (none of its sources is a touched net).
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
round_number = os.environ["ECO_ROUND"]
MARGIN = 3000  # database units around the touched wiring and the new cells
RECHECK = 2000  # database units around a marker for its second look

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/5_2_eco.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
layers = {layer.getName(): layer for layer in block.getDb().getTech().getLayers()}

with open(f"{out}/5_2_change_nets.txt") as names:
    touched = set(names.read().split())
with open(f"{out}/reports/5_2_change.rpt") as report:
    lines = report.read().split("\n")
added = [line.split()[0] for line in lines[1 : 1 + int(lines[0].split()[2])]]

area = None


def grow(x1, y1, x2, y2):
    global area
    area = [x1, y1, x2, y2] if area is None else [
        min(area[0], x1), min(area[1], y1), max(area[2], x2), max(area[3], y2)]


for name in touched:
    wire = block.findNet(name).getWire()
    if wire is None:
        raise SystemExit(f"{name} has no wiring in the spliced database")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            point = shape.point
            grow(point.getX(), point.getY(), point.getX(), point.getY())
for name in added:
    inst = block.findInst(name)
    x, y = inst.getLocation()
    grow(x, y, x + inst.getMaster().getWidth(), y + inst.getMaster().getHeight())
area = [area[0] - MARGIN, area[1] - MARGIN, area[2] + MARGIN, area[3] + MARGIN]

BBOX = re.compile(r"bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)")


def check(box, path):
    """The checker's markers in a box (database units): (type, sources, layer, box in database units)."""
    if os.path.exists(path):
        os.remove(path)
    corners = " ".join(str(int(value)) for value in box)  # the checker takes database units
    command = f"drt::check_drc -box {{{corners}}} -output_file {path}"
    status = design.evalTclString(f"catch {{{command}}} message; set message")
    if status:
        raise SystemExit(f"{command}: {status}")
    if not os.path.exists(path):
        raise SystemExit(f"the checker wrote no report {path}")
    markers = []
    kind = sources = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                sources = None
            elif text.startswith("srcs:"):
                sources = text.split(":", 1)[1].split()
            elif text.startswith("bbox ="):
                match = BBOX.match(text)
                if match is None or kind is None or sources is None:
                    raise SystemExit(f"unparsed marker line in {path}: {text}")
                x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups()[:4])
                markers.append((kind, tuple(sources), match.group(5), (x1, y1, x2, y2)))
                kind = sources = None
            elif text.startswith("congestion information") or text.startswith("comment"):
                continue
            else:
                raise SystemExit(f"unparsed line in {path}: {text}")
    return markers


os.makedirs(f"{out}/reports", exist_ok=True)
first = check(area, f"{out}/reports/5_2_change_check_{round_number}.rpt")
confirmed = []
artefacts = []
for index, (kind, sources, layer, box) in enumerate(first):
    near = [box[0] - RECHECK, box[1] - RECHECK, box[2] + RECHECK, box[3] + RECHECK]
    again = check(near, f"{out}/reports/5_2_change_check_{round_number}_{index}.rpt")
    if any(k == kind and l == layer and s == sources for k, s, l, b in again):
        confirmed.append((kind, sources, layer, box))
    else:
        artefacts.append((kind, sources, layer, box))

keepouts = []
stuck = []
for kind, sources, layer, box in confirmed:
    nets = [source.split(":", 1)[1] for source in sources if source.startswith("net:")]
    if not any(net in touched for net in nets):
        stuck.append((kind, sources, layer, box))
        continue
    # at least a wire's width in each direction, about the marker's centre
    width = layers[layer].getWidth()
    x1, y1, x2, y2 = box
    if x2 - x1 < width:
        x1, x2 = (x1 + x2 - width) // 2, (x1 + x2 + width) // 2
    if y2 - y1 < width:
        y1, y2 = (y1 + y2 - width) // 2, (y1 + y2 + width) // 2
    keepouts.append(f"{layer} {x1} {y1} {x2} {y2}")

with open(f"{out}/reports/5_2_change.rpt", "a") as report:
    report.write(f"round {round_number}: checker markers {len(confirmed)} around the touched nets"
                 f" ({len(artefacts)} tile-edge markers that did not come back), keep-outs added {len(keepouts)}\n")
    for kind, sources, layer, box in confirmed + artefacts:
        tag = "confirmed" if (kind, sources, layer, box) in confirmed else "did not come back"
        report.write(f"  {kind} {layer} {' '.join(sources)} at {box[0] / units:.3f} {box[1] / units:.3f}: {tag}\n")
for kind, sources, layer, box in confirmed + artefacts:
    print(kind, layer, " ".join(sources), box, "confirmed" if (kind, sources, layer, box) in confirmed else "artefact")
if stuck:
    print(f"FAIL {len(stuck)} markers with no touched net among their sources")
    sys.exit(1)
if keepouts:
    with open(f"{out}/5_2_change_keepouts.txt", "a") as file:
        file.write("\n".join(keepouts) + "\n")
    print(f"keep-outs added {len(keepouts)}")
    sys.exit(3)
print("no marker around the touched nets")
