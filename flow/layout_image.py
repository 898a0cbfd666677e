import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, int(size), int(size))
