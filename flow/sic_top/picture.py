import os
import sys

import klayout.db as db
import klayout.lay as lay

# LEF paths are read relative to the DEF's folder, so every path is made absolute.
build = os.path.abspath(os.environ["BUILD_DIR"])
platform = os.path.abspath(os.environ["PLATFORM_DIR"])

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    os.path.abspath(os.environ["CLUSTER_LEF"]),
    os.path.abspath(os.environ["HUB_LEF"]),
]
config.produce_cell_outlines = True
config.produce_blockages = True
config.produce_obstructions = True
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(f"{build}/4_place.def", options, True)
view.max_hier()
view.zoom_fit()

# The grid covers the picture, so only outlines, blockages and pins are shown.
for layer in view.each_layer():
    layer.visible = any(key in layer.source for key in ("OUTLINE", "BLK", "PIN"))

view.save_image(sys.argv[1] if len(sys.argv) > 1 else f"{build}/sic_top_floorplan.png", 1624, 1160)
