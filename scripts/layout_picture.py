# renders a DEF with the kit's LEF views to a PNG, for the run records and the README
# usage: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png [-rd width=800]
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", "fakeram7_128x64.lef"), os.path.join(platform, "lef", "fakeregfile_128x64.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

width = int(globals().get("width", "800"))
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.save_image(globals()["png"], width, height)
