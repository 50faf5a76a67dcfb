import os
import re
import sys

import klayout.db as db

out = os.environ["FLOW_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "soe"

# The fakeram views are abstracts with no layout in the kit, so their cells stay empty.
allowed_empty = re.compile(r"fakeram_.*")

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF, which loses every via when the DEF
# lies elsewhere, so the LEF list is given here with absolute paths.
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]]

# routed layout
layout = db.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in the DEF")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# cell layouts
gds_dir = os.path.join(platform, "gds")
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))

# top cell and what it uses
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"empty cell {cell.name} (no layout in the kit)")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# A missing LEF drops the vias with only a warning, so a stream without via cells is refused.
via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"{via_cells} via cells")
if via_cells == 0:
    print("error: no vias in the layout")
    errors += 1

# A stream with errors is not written, so that make never takes it for a finished one.
if errors:
    sys.exit(f"{errors} errors, no stream written")
merged.write(os.path.join(out, "6_final.gds"))
print(f"wrote {os.path.join(out, '6_final.gds')}")
