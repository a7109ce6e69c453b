# Top GDS merge

import os
import re
import sys

import pya

build = os.path.abspath(os.environ["FLOW_BUILD"])
port_gds = os.environ.get("FLOW_PORT_GDS", "")
port_gds = os.path.abspath(port_gds) if port_gds else ""
port_lef = os.path.abspath(os.path.join(os.environ["FLOW_PORT"], "views", "ilkn_port.lef"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = "ilkn_switch"

# Read the DEF with every LEF named by its full path, since the technology file counts them from the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    port_lef,
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
print(f"gds: read {build}/6_final.def")

# Empty every cell but the top and the vias, so that the GDS of the cells and partitions fills them.
# The top's vias take the top's name first: the partition's GDS holds vias of the same names drawn
# differently (VIA45_1_2_58_58 has an M4 pad of 0.12 x 0.096 um here and 0.104 x 0.024 um there), and
# the merge below would otherwise redraw the top's vias as the partition's.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{top}_{cell.name}"
    else:
        cell.clear()

# Merge the cell libraries and the partition. Without the partition's GDS the layout is still written,
# with the partition empty, and the run fails.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
sources = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
errors = 0
if os.path.isfile(port_gds):
    sources.append(port_gds)
else:
    print(f"gds: ERROR no partition GDS at '{port_gds}'")
    errors += 1
for path in sources:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Copy the top's tree alone, and stop on any empty cell but the tables, which the kit ships without layout
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))
for cell in output.each_cell():
    if cell.is_empty() and not re.match(r"fakeregfile", cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
output.write(os.path.join(build, "6_final.gds"))
print(f"gds: wrote {build}/6_final.gds with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
