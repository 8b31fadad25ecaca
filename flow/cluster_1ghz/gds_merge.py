# ncc_cluster 2.0 GDS: the final DEF streamed out with the kit's cells of every flavour and the 2.0 core's layout

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(os.environ["DEF"])
gds_file = os.path.abspath(os.environ["GDS"])
core_lef = os.path.abspath(os.environ["CORE_LEF"])
core_gds = os.path.abspath(os.environ["CORE_GDS"])
flavours = ["R", "L", "SL"]

# The reader takes relative LEF paths from the DEF's folder and only warns
# on a LEF that it misses, so every path is absolute.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
] + [core_lef]
lefdef.macro_resolution_mode = 1
top = pya.Layout()
top.read(def_file, options)

sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
sources.append(core_gds)
replaced = 0
core_placed = False
for source in sources:
    layout = pya.Layout()
    layout.read(source)
    for cell in list(top.each_cell()):
        if cell.is_top() or not layout.has_cell(cell.name):
            continue
        cell.clear()
        cell.copy_tree(layout.cell(cell.name))
        replaced += 1
        core_placed = core_placed or (source == core_gds and cell.name == "ncc_core")

# The kit's fakeram macros are empty cells in the core's GDS.
used = [cell for cell in top.each_cell() if not cell.is_top() and cell.parent_cells() > 0]
empty = [cell.name for cell in used if cell.bbox().empty() and not cell.name.startswith("fake")]
if empty:
    print("cells without geometry: " + ", ".join(sorted(empty)[:10]))
    sys.exit(1)
if not core_placed:
    print(f"{core_gds} has no ncc_core cell")
    sys.exit(1)

top.write(gds_file)
print(f"wrote {gds_file}: {top.top_cell().name}, {replaced} cells from GDS, the core from {core_gds}")
