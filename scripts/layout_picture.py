# Layout picture of a DEF, with the kit's LEFs, for the README and run records
# Run as: klayout -zz -rd def=IN.def -rd png=OUT.png [-rd mark=PREFIX] [-rd mark_blue=PREFIX] -r scripts/layout_picture.py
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
options.lefdef_config.produce_inst_names = True

view = pya.LayoutView()
view.load_layout(def_file := globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

# Cells whose names start with a prefix, each framed 1 um wider so that
# a single gate shows at this scale: mark in red, mark_blue in blue
marks = [(globals().get(key, ""), colour) for key, colour in (("mark", 0xff2020), ("mark_blue", 0x2060ff))]
markers = []
top = view.cellview(0).cell
for prefix, colour in marks:
    if not prefix:
        continue
    count = 0
    for inst in top.each_inst():
        # The DEF reader keeps each instance name under property 1
        name = inst.property(1)
        if name is None or not str(name).startswith(prefix):
            continue
        box = inst.dbbox().enlarged(1.0, 1.0)
        marker = pya.Marker(view)
        marker.set_box(box)
        marker.color = colour
        marker.frame_color = colour
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
        count += 1
    if not count:
        raise SystemExit(f"layout_picture: no cell named {prefix}* in {def_file}")

view.save_image(png, 900, 600)
print(f"layout_picture: {def_file} -> {png}, {len(markers)} cells marked")
