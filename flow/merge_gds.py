import os
import sys
import klayout.db as db

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# LAYOUTS OF THE CELLS
# The standard cells and hardened blocks come from their GDS. A macro without one
# (the fakeram) keeps its LEF pins and is a black box for the decks.
cell_gds = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("R", "L", "SL")]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
if level == "ldr_top":
    tile_dir = os.path.abspath(os.path.join(build_dir, "..", "ldr_tile"))
    cell_gds.append(tile_dir + "/final.gds")
    lefs += [tile_dir + "/ldr_tile.lef", platform + "/lef/fakeram7_256x256.lef"]

macro_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# DEF WITH THE KIT'S LAYER MAP
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_layouts = macro_layouts
options.lefdef_config.produce_obstructions = False
options.lefdef_config.read_lef_with_def = False

merged = db.Layout()
merged.read(os.path.join(build_dir, "final.def"), options)

# Every standard cell and block must have come from a GDS, not from its LEF.
top = merged.top_cell()
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram7_") or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    sys.exit("no layout for: " + " ".join(sorted(missing)[:20]))

# No timestamps, so that the same DEF always gives the same GDS.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(os.path.join(build_dir, "final.gds"), save)
print("wrote %s with %d cells" % (os.path.join(build_dir, "final.gds"), merged.cells()))
