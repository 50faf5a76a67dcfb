#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design."""
import sys


def routed_nets(path):
    nets = {}
    with open(path) as source:
        inside = False
        name = None
        lines = []
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = []
            elif name is not None:
                lines.append(stripped)
                if stripped.endswith(";"):
                    routing = [item for item in lines if item.startswith(("+ ROUTED", "NEW"))]
                    nets[name] = "\n".join(routing)
                    name = None
    return nets


start = routed_nets(sys.argv[1])
final = routed_nets(sys.argv[2])
changed = sorted(name for name in start if name in final and start[name] != final[name])
added = sorted(name for name in final if name not in start)
removed = sorted(name for name in start if name not in final)
for name in changed:
    print("rerouted", name)
for name in added:
    print("added", name)
for name in removed:
    print("removed", name)
print(f"nets rerouted {len(changed)}, added {len(added)}, removed {len(removed)}")
