import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires

out = os.environ["FLOW_OUT"]

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/5_2_change_placed.odb")
block = design.getBlock()

with open(f"{out}/5_2_change_nets.txt") as names:
    touched = names.read().split()
placed = def_wires.read_nets(f"{out}/5_2_change_placed.def")
routed = def_wires.read_nets(f"{out}/5_2_change_routed.def")

# the touched nets' wiring from the held route
for name in touched:
    net = block.findNet(name)
    if net.getWire() is not None:
        raise SystemExit(f"{name} still has wires")
    if not def_wires.routing(routed[name]):
        raise SystemExit(f"{name} is not routed")
    def_wires.encode(block, net, routed[name])

# Every net must now read as in the held route (touched nets) or as before it (the rest).
odb.write_def(block, f"{out}/5_2_eco.def")
final = def_wires.read_nets(f"{out}/5_2_eco.def")
wiring = lambda text: def_wires.routing(text)
wrong = [name for name in touched if wiring(final[name]) != wiring(routed[name])]
wrong += [name for name in final if name not in touched and wiring(final[name]) != wiring(placed[name])]
if wrong or set(final) != set(placed):
    raise SystemExit(f"wiring differs from its source on {len(wrong)} nets: {wrong[:5]}")

markers = 0
with open(f"{out}/reports/5_2_change_drc.rpt") as report:
    markers = sum(1 for line in report if line.strip().startswith("violation type"))
with open(f"{out}/reports/5_2_change.rpt", "a") as report:
    report.write(f"nets spliced {len(touched)}, other nets unchanged {len(final) - len(touched)}\n")
    report.write(f"router markers {markers}\n")
print(f"router markers {markers}")
odb.write_db(block.getDb(), f"{out}/5_2_eco.odb")
