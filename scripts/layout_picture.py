# Layout picture of a DEF, with the kit's LEFs, for the README and run records
# Run as: klayout -zz -rd def=IN.def -rd png=OUT.png -r scripts/layout_picture.py
import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + name + ".lef" for name in ("fakeram7_256x32", "fakeram_256x64", "fakeram7_64x28")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file := globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
print(f"layout_picture: {def_file} -> {png}")
