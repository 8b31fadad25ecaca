# ncc_core GDS at 1 GHz: the final DEF with the kit's RVT, LVT and SLVT cell layouts merged in
# klayout -zz -r flow/core_1ghz/gds.py, with env DEF and GDS

import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DESIGN = "ncc_core"
MACROS = ["fakeram7_256x32", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]

# The SRAMs have no layout in the kit, so they stay empty cells and sign-off
# takes them as black boxes by their LEF.
BLACK_BOXES = re.compile(r"^fake(ram|regfile)")

lefs = [os.path.join(PLATFORM, "lef", name) for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
         "asap7sc7p5t_28_SL_1x_220121a.lef")]
lefs += [os.path.join(PLATFORM, "lef", master + ".lef") for master in MACROS]
cell_gds = [os.path.join(PLATFORM, "gds", name) for name in
            ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

# The technology's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere loses its vias with a warning only, so every LEF is named
# here by its full path.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(DESIGN)

# Cells from the LEF are cleared and filled from the kit's GDS; the vias
# that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(DESIGN).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not BLACK_BOXES.match(cell.name) and not cell.name.startswith("VIA_"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(os.environ["GDS"])
print(f"GDS: {os.environ['GDS']}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
