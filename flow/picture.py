# ---------------------------------------------------------------
# picture.py   PNG of the placed block
# ---------------------------------------------------------------
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.produce_labels = False
options.lefdef_config.macro_layout_files = cell_layouts.split()
options.lefdef_config.macro_resolution_mode = 2

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(png_width), int(png_height))
