# ncc_cluster GDS: the final DEF streamed out with the kit's cells and the core's own layout

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(os.environ["DEF"])
gds_file = os.path.abspath(os.environ["GDS"])
core_lef = os.path.abspath(os.environ["CORE_LEF"])
core_gds = os.environ.get("CORE_GDS", "").strip()
if core_gds:
    core_gds = os.path.abspath(core_gds)

# Layer map and reader settings of the kit's technology file, with our own
# LEF list and absolute paths: the reader takes relative paths from the
# DEF's folder, and a LEF it misses only warns.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    core_lef,
]

# The DEF is read with every macro drawn from its LEF. Each cell that one
# of these files holds then takes that file's layout instead, and the core
# keeps its LEF pins until its own GDS exists.
lefdef.macro_resolution_mode = 1
top = pya.Layout()
top.read(def_file, options)

sources = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
]
if core_gds:
    sources.append(core_gds)
replaced = 0
for source in sources:
    layout = pya.Layout()
    layout.read(source)
    for cell in list(top.each_cell()):
        if cell.is_top() or not layout.has_cell(cell.name):
            continue
        cell.clear()
        cell.copy_tree(layout.cell(cell.name))
        replaced += 1

# The kit has no layout for its fakeram macros, so the core's own GDS holds
# them as empty cells.
used = [cell for cell in top.each_cell() if not cell.is_top() and cell.parent_cells() > 0]
empty = [cell.name for cell in used if cell.bbox().empty() and not cell.name.startswith("fake")]
if empty:
    print("cells without geometry: " + ", ".join(sorted(empty)[:10]))
    sys.exit(1)

top.write(gds_file)
core_source = core_gds if core_gds else "its LEF pins (no core GDS yet)"
print(f"wrote {gds_file}: {top.top_cell().name}, {replaced} cells from GDS, the core from {core_source}")
