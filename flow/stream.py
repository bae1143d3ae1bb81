# GDS stream from the final DEF
#
# Run with KLayout:
#   klayout -b -zz -r flow/stream.py -rd def=DESIGN.def -rd top=NAME -rd gds=OUT.gds

import os
import sys

import pya

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# Name every LEF by its full path
# KLayout reads LEF paths relative to the DEF's folder, and a LEF that it can't
# find costs the vias with no more than a warning.
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
cells = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cells += [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
for path in lefs + cells:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing {path}")

# Read the DEF with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
def_file = globals()["def"]
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: the DEF holds no cell {top}")

# Replace the cell abstracts with the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells:
    print(f"stream: reading {path}")
    layout.read(path)

# Copy the design alone into the output
output = pya.Layout()
output.dbu = layout.dbu
design = output.create_cell(top)
design.copy_tree(layout.cell(top))

# Check for empty and orphan cells
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
instances = sum(1 for _ in design.each_inst())
print(f"stream: {instances} instances in {top}")
if errors:
    sys.exit(f"stream: {errors} errors")

output.write(gds)
print(f"stream: wrote {gds}")
