import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
out = os.environ["FLOW_OUT"]
placed = f"{out}/5_2_change_placed.def"

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram_256x128.lef")
tech.readLef(f"{platform}/lef/fakeram_256x64.lef")
design = Design(tech)
design.readDef(placed)
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getDb().getTech().getLayers()}

with open(f"{out}/5_2_change_nets.txt") as names:
    touched = set(names.read().split())
texts = def_wires.read_nets(placed)


# held nets
# Every routed net that the change does not touch becomes a special net whose wires are
# special wires of the same shapes, so that the router takes them as fixed and routes only the
# touched nets. The router rewrites untouched regular nets near a change whatever their wire type.
held = 0
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if net.isSpecial() or name in touched or wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    raise SystemExit(f"{name}: block via {box.getVia().getName()}")
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    for layer, x1, y1, x2, y2 in def_wires.patches(texts[name]):
        odb.dbSBox_create(swire, layers[layer], x1, y1, x2, y2, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
missing = [name for name in touched if block.findNet(name) is None]
if missing:
    raise SystemExit(f"touched nets not in the design: {missing[:5]}")
print(f"held nets {held}, touched nets {len(touched)}")

# keep-outs
# In ECO_ROUTE_MODE=cleared, the router's own checker is run on the spliced layout after each
# round (eco/touched_drc.py), and each marker between a touched net and a held one becomes a
# routing obstruction over the marker's area in the next round, as the router does not judge
# every rule against fixed metal. Obstructions exist only in this scratch session.
keepouts = f"{out}/5_2_change_keepouts.txt"
if os.path.exists(keepouts):
    count = 0
    with open(keepouts) as lines:
        for line in lines:
            if not line.strip():
                continue
            layer, x1, y1, x2, y2 = line.split()
            odb.dbObstruction_create(block, layers[layer], int(x1), int(y1), int(x2), int(y2))
            count += 1
    print(f"keep-outs {count}")

# the touched nets alone
threads = os.environ["FLOW_THREADS"]
for command in (
    f"set_thread_count {threads}",
    "set_routing_layers -signal M2-M7 -clock M6-M7",
    "set_global_routing_layer_adjustment M2-M7 0.25",
    f"global_route -congestion_report_file {out}/reports/5_2_change_congestion.rpt -verbose",
    f"detailed_route -output_drc {out}/reports/5_2_change_drc.rpt -drc_report_iter_step 5 -verbose 1",
):
    print(command)
    design.evalTclString(command)
odb.write_def(block, f"{out}/5_2_change_routed.def")
