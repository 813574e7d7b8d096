# -----------------------------------------------------------------------------
# gds.py : stream the routed DEF with cell and SRAM layouts
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=TOP
import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram_root = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_root, "lef", name + ".lef") for name in srams]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_root, "gds", name + ".gds") for name in srams]

# The SRAM layouts hold empty placeholder cells of their own
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
top_metal2_layer = 134

# =============================================================================
# Read the DEF
# =============================================================================
# LEF paths are given whole, because the platform's technology file counts
# them from the DEF's folder and loses the vias, with a warning only, when
# the DEF lies elsewhere. The layer map puts pin shapes on datatype 2 and
# their labels on datatype 25, as the kit's decks read them.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# =============================================================================
# Merge the cell layouts
# =============================================================================
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1

# TopMetal2 belongs to the chip
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.layer != top_metal2_layer:
        continue
    shapes = 0
    for cell in merged.each_cell():
        shapes += cell.shapes(layer_index).size()
    if shapes:
        print("gds: %d shapes on TopMetal2 (%d/%d)" % (shapes, info.layer, info.datatype))
        errors += 1

merged.write(gds_file)
print("gds: wrote %s with %d cells, %d errors" % (gds_file, merged.cells(), errors))
sys.exit(1 if errors else 0)
