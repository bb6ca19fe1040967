# Lane layout picture
# Run as: klayout -zz -r place_picture.py -rd def=DEF -rd png=PNG [-rd routed=1]

import glob
import os

import pya

def_path = globals()["def"]
png_path = globals()["png"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the placed DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(lef_dir, "fakeram7_256x32.lef")]
lefdef.macro_resolution_mode = 1
print(f"Reading {def_path}")

view = pya.LayoutView()
view.load_layout(def_path, options, "")
view.max_hier()
view.set_config("background-color", "#ffffff")

# Show outlines, threshold flavours, banks, M6 straps and the ports
# Each flavour's implant gets its own colour, so SLVT cells stand out.
shown = {
    "OUTLINE": 0x808080,
    "LVTN.OBS": 0x4caf50,
    "RVTN.OBS": 0x2196f3,
    "SLVTN.OBS": 0xe53935,
    "M4.OBS": 0x9e9e9e,
    "M6": 0xffb300,
    "M5.PIN": 0x000000,
    "PLACEMENT_BLK": 0x7b1fa2,
}
# Show the signal layers faintly in a routed picture
if globals().get("routed") == "1":
    shown.update({"M2": 0xd7ccc8, "M3": 0xbcaaa4, "M4": 0xa1887f, "M5": 0x8d6e63})

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0 if name.endswith("VTN.OBS") or name == "M5.PIN" else 5
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1600, 1600)
print(f"Wrote {png_path}")
