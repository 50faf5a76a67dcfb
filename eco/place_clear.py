"""New cells moved off the held wires, before the held route.

The held route (eco/route_held.py) keeps every untouched net's wiring as fixed metal. The router
skips every check between two fixed shapes, and a new cell's pins and obstructions are fixed
shapes too, so a held wire across a new cell's metal is never seen by it (attempt 2 of the run
record: two shorts, _09568_ across u_regs.clear_counts_reg's M2 obstruction and net4077 on
u_frame_store.u_a0.we's M2 wire at a new cell's pin). This step finds each new cell whose pins or
obstructions come within a layer's spacing of a held shape, or whose signal pin has no M2 track
over it free of held metal for the via down to it, and moves it to the nearest free site of its
row or of the rows next to it where neither holds. Start cells never move. It rewrites the
placed database and its DEF, and adds the moves to the change report.
"""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires

out = os.environ["FLOW_OUT"]
SEARCH_SITES = 200  # how far along a row a cell may move, in sites
SEARCH_ROWS = 10  # and how many rows up or down
BUCKET = 1000  # database units a side of the held shapes' index
WINDOW = 20000  # held shapes are gathered this far around the new cells, in database units

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/5_2_change_placed.odb")
block = design.getBlock()
db_tech = block.getDb().getTech()
layers = {layer.getName(): layer for layer in db_tech.getLayers()}
m1, v1, m2 = layers["M1"], layers["V1"], layers["M2"]
checked = {"M1": m1.getSpacing(), "V1": v1.getSpacing(), "M2": m2.getSpacing()}

with open(f"{out}/5_2_change_nets.txt") as names:
    touched = set(names.read().split())
added = []
with open(f"{out}/reports/5_2_change.rpt") as report:
    lines = report.read().split("\n")
count = int(lines[0].split()[2])
for line in lines[1 : 1 + count]:
    inst = block.findInst(line.split()[0])
    if inst is None:
        raise SystemExit(f"new cell {line.split()[0]} not in the database")
    added.append(inst)
added_names = {inst.getName() for inst in added}

def box_of(inst):
    """The cell's outline, from its place and its master (the rows' orientations keep its size)."""
    x, y = inst.getLocation()
    return x, y, x + inst.getMaster().getWidth(), y + inst.getMaster().getHeight()


# the window around the new cells
box = None
for inst in added:
    b = box_of(inst)
    box = list(b) if box is None else [min(box[0], b[0]), min(box[1], b[1]), max(box[2], b[2]), max(box[3], b[3])]
window = (box[0] - WINDOW, box[1] - WINDOW, box[2] + WINDOW, box[3] + WINDOW)


def inside(x1, y1, x2, y2):
    return x2 >= window[0] and x1 <= window[2] and y2 >= window[1] and y1 <= window[3]


# held shapes on M1, V1 and M2 in the window: every untouched net's wire segments, vias and
# the DEF's patches
held = {name: [] for name in checked}
texts = def_wires.read_nets(f"{out}/5_2_change_placed.def")
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if net.isSpecial() or name in touched or wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            b = shape.shape
            if b.isVia():
                via = b.getTechVia()
                if via is None:
                    raise SystemExit(f"{name}: block via {b.getVia().getName()}")
                x, y = shape.point.getX(), shape.point.getY()
                for vb in via.getBoxes():
                    layer = vb.getTechLayer().getName()
                    rect = (vb.xMin() + x, vb.yMin() + y, vb.xMax() + x, vb.yMax() + y)
                    if layer in held and inside(*rect):
                        held[layer].append((rect, name))
            else:
                layer = b.getTechLayer().getName()
                rect = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
                if layer in held and inside(*rect):
                    held[layer].append((rect, name))
    for layer, x1, y1, x2, y2 in def_wires.patches(texts[name]):
        if layer in held and inside(x1, y1, x2, y2):
            held[layer].append(((x1, y1, x2, y2), name))


def gap(a, b):
    """The distance between two rectangles, 0 when they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def cell_shapes(inst):
    """The cell's pin and obstruction rectangles on M1, V1 and M2 where it stands now."""
    x0, y0 = inst.getLocation()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    flip_x, flip_y = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}[inst.getOrient()]
    shapes = []

    def add(b, pin):
        layer = b.getTechLayer()
        if layer is None or layer.getName() not in checked:
            return
        x1, x2 = (width - b.xMax(), width - b.xMin()) if flip_x else (b.xMin(), b.xMax())
        y1, y2 = (height - b.yMax(), height - b.yMin()) if flip_y else (b.yMin(), b.yMax())
        shapes.append((layer.getName(), (x0 + x1, y0 + y1, x0 + x2, y0 + y2), pin))

    for b in inst.getMaster().getObstructions():
        add(b, None)
    for mterm in inst.getMaster().getMTerms():
        signal = mterm.getSigType() not in ("POWER", "GROUND")
        for mpin in mterm.getMPins():
            for b in mpin.getGeometry():
                add(b, mterm.getName() if signal else None)
    return shapes


m2_grid = block.findTrackGrid(m2)
m2_tracks = sorted(set(m2_grid.getGridY()))
m2_width = m2.getWidth()
via_half = max(max(b.xMax() - b.xMin(), b.yMax() - b.yMin()) for via in db_tech.getVias()
               if via.getBottomLayer() == m1 and via.getTopLayer() == m2
               for b in via.getBoxes() if b.getTechLayer() == m2) // 2


# the held shapes by layer and square
index = {layer: {} for layer in held}
for layer, shapes in held.items():
    for rect, net in shapes:
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                index[layer].setdefault((bx, by), []).append((rect, net))


def nearby(x1, y1, x2, y2, reach=100):
    """The held shapes that come within reach of a box, by layer."""
    found = {}
    for layer, squares in index.items():
        seen = {}
        for bx in range((x1 - reach) // BUCKET, (x2 + reach) // BUCKET + 1):
            for by in range((y1 - reach) // BUCKET, (y2 + reach) // BUCKET + 1):
                for rect, net in squares.get((bx, by), ()):
                    if gap(rect, (x1, y1, x2, y2)) <= reach:
                        seen[rect, net] = True
        found[layer] = list(seen)
    return found


def conflicts(inst):
    """What keeps the cell's place from the held route: shapes too near, pins with no free track."""
    local = nearby(*box_of(inst))
    found = []
    pins = {}
    for layer, rect, pin in cell_shapes(inst):
        spacing = checked[layer]
        for other, net in local[layer]:
            if gap(rect, other) < spacing:
                found.append(f"{layer} {net}")
                break
        if pin and layer == "M1":
            pins.setdefault(pin, []).append(rect)
    # a via down to each signal pin on some M2 track over it, with spacing to held M2 around it
    spacing = checked["M2"]
    for pin, rects in pins.items():
        free = False
        for rect in rects:
            for y in m2_tracks:
                if y < rect[1] or y > rect[3]:
                    continue
                x = (rect[0] + rect[2]) // 2
                pad = (x - via_half, y - m2_width // 2, x + via_half, y + m2_width // 2)
                if all(gap(pad, other) >= spacing for other, _ in local["M2"]):
                    free = True
                    break
            if free:
                break
        if not free:
            found.append(f"pin {pin} has no free M2 track")
    return found


rows = [(row, row.getBBox()) for row in block.getRows()]
site_width = rows[0][0].getSite().getWidth()


def rows_at(y):
    """The rows at a height: rows beside macros come in several pieces."""
    return [(row, b) for row, b in rows if b.yMin() == y]


def free_at(inst, x, y, width, height, near):
    for other in near:
        if other == inst:
            continue
        b = box_of(other)
        if b[0] < x + width and x < b[2] and b[1] < y + height and y < b[3]:
            return False
    return True


moves = []
row_height = rows[0][1].yMax() - rows[0][1].yMin()
for inst in added:
    found = conflicts(inst)
    if not found:
        continue
    x0, y0 = inst.getLocation()
    origin = (x0, y0, inst.getOrient())
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    region = (x0 - SEARCH_SITES * site_width, y0 - SEARCH_ROWS * row_height,
              x0 + width + SEARCH_SITES * site_width, y0 + height + SEARCH_ROWS * row_height)
    near = []
    for other in block.getInsts():
        b = box_of(other)
        if b[2] >= region[0] and b[0] <= region[2] and b[3] >= region[1] and b[1] <= region[3]:
            near.append(other)
    candidates = []
    for dr in range(-SEARCH_ROWS, SEARCH_ROWS + 1):
        for row, b in rows_at(y0 + dr * row_height):
            for ds in range(-SEARCH_SITES, SEARCH_SITES + 1):
                x = x0 + ds * site_width
                if x < b.xMin() or x + width > b.xMax() or (x - b.xMin()) % site_width:
                    continue
                candidates.append((abs(ds) * site_width + abs(dr) * row_height, x, b.yMin(), row.getOrient()))
    candidates.sort()
    placed = False
    for _, x, y, orient in candidates:
        if not free_at(inst, x, y, width, height, near):
            continue
        inst.setOrient(orient)
        inst.setLocation(x, y)
        if conflicts(inst):
            continue
        placed = True
        break
    if not placed:
        inst.setOrient(origin[2])
        inst.setLocation(origin[0], origin[1])
        raise SystemExit(f"{inst.getName()}: no free site within {SEARCH_ROWS} rows and {SEARCH_SITES} sites "
                         f"clear of the held wires ({'; '.join(found)})")
    x, y = inst.getLocation()
    moves.append(f"  {inst.getName():36s} {(x - x0) / 1000:+8.3f} {(y - y0) / 1000:+8.3f}  {'; '.join(sorted(set(found)))}")

with open(f"{out}/reports/5_2_change.rpt", "a") as report:
    report.write(f"cells moved off held wires {len(moves)}\n")
    for line in moves:
        report.write(line + "\n")
print(f"cells moved off held wires {len(moves)}")
for line in moves:
    print(line)
odb.write_def(block, f"{out}/5_2_change_placed.def")
odb.write_db(block.getDb(), f"{out}/5_2_change_placed.odb")
