# Placement picture of a level from its DEF, for the run records:
# klayout -zz -r picture.py -rd def_file=F -rd lefs=F,F,... -rd layer_props=F -rd out=F.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()
view.save_image(out, 600, 600)
