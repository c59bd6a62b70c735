# Layout picture
# Usage: klayout -zz -r flow/scripts/picture.py -rd def=FILE -rd out=PNG [-rd width=1200]
import glob
import os

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
width = int(globals().get("width", "1200"))

# Read the DEF with the platform's LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeram_256x64.lef")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Render the picture
box = view.box()
height = int(width * box.height() / box.width())
print(f"writing {globals()['out']} ({width} x {height})")
view.save_image(globals()["out"], width, height)
