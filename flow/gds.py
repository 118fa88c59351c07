import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "") or "$^")
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL")]

# layers and LEF from the platform
# The LEF files are named with full paths, because the technology file names
# them relative to the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]

layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# cell layouts in place of the LEF views
# Vias that the DEF placed as cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in cell_gds:
    layout.read(file)

# top cell and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"{cell.name} has no layout and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} cells are wrong, no GDS written")

result.write(gds)
print(f"wrote {gds}, {sum(1 for _ in result.each_cell())} cells")
