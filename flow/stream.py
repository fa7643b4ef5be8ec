import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()
top_name = os.environ["DESIGN_NAME"]

# LEF VIEWS
# The LEF files are named in full here, because the technology file finds its own relative to the DEF.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in macros]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given with -rd)
top = layout.cell(top_name)

# CELL LAYOUTS
# The cells read from LEF are abstracts. They are emptied, vias aside, and take their layout from the
# cell libraries' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# The macros have no GDS and stay as empty cells, which sign-off reads as black boxes. Any other
# empty cell is a missing layout.
errors = 0
allowed = re.compile("|".join(re.escape(macro) for macro in macros))
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)  # noqa: F821 (given with -rd)
print(f"wrote {gds_file} with {merged.cells()} cells")  # noqa: F821
