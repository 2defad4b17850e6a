# ---------------------------------------------------------------------------
# layout_picture.py  Render a DEF with its LEFs to a PNG
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
lef_paths = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 800, 420)
print(f"wrote {png_path}")
