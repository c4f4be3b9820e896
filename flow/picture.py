import os
import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
stage = os.environ.get("STAGE", "6_detail_place")
def_name = "final" if stage == "10_finish" else stage
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
if level == "ldr_top":
    lefs += [os.path.abspath(os.path.join(build_dir, "..", "ldr_tile", "ldr_tile.lef")), platform + "/lef/fakeram7_256x256.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
# On a routed top the supply straps would cover the strip: leave them out.
if level == "ldr_top" and stage == "10_finish":
    options.lefdef_config.produce_special_routing = False
view = lay.LayoutView()
view.load_layout(os.path.join(build_dir, def_name + ".def"), options, True)
view.max_hier()

# On a routed top draw the upper signal routing only, since at this scale the lower
# layers and the filled die outline cover the whole strip.
if level == "ldr_top" and stage == "10_finish":
    shown = ("M4", "M5", "M6", "M7")
    for layer in view.each_layer():
        layer.visible = layer.source_name.split(".")[0] in shown
view.zoom_fit()
view.save_image(os.path.join(build_dir, def_name + ".png"), 1600 if level == "ldr_tile" else 2400, 1600 if level == "ldr_tile" else 560)
