# -----------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed DEF
# -----------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/layout_picture.py -rd layout_def=FILE.def -rd image=FILE.png
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# =============================================================================
# Read the DEF with the kit's LEF views
# =============================================================================
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.produce_routing = False
config.produce_pins = True
config.produce_lef_pins = False
config.produce_special_routing = True

view = pya.LayoutView()
index = view.load_layout(layout_def, options, True)
view.max_hier()

# =============================================================================
# Colours by layer
# =============================================================================
# Cell outlines hollow, macro obstructions filled, grid straps hatched
styles = {
    "OUTLINE": (0x707080, 1),
    "Metal1.OBS": (0x5070A0, 0),
    "Metal5": (0xD04040, 5),
    "TopMetal1": (0xE0A020, 5),
    "Metal2.PIN": (0x000000, 0),
    "Metal3.PIN": (0x000000, 0),
    "Metal4.PIN": (0x000000, 0),
}
layout = view.cellview(index).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    if name in styles:
        colour, pattern = styles[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.visible = True
    else:
        node.visible = False
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 900, 580)
