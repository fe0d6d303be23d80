# Picture of a placed level from its DEF, for klayout -zz -rd layout=DEF -rd image=PNG
import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["STD_LEF"]] + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE (255/0)"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
outline = pya.LayerPropertiesNode()
outline.source = "255/0"
outline.frame_color = 0x000000
outline.fill_color = 0xd0d0d0
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
