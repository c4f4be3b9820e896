import csv
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

build_dir = os.environ["BUILD_DIR"]
stage = os.environ.get("STAGE", "6_detail_place")
chains_file = os.environ.get("CHAINS", os.path.join(build_dir, "scan_chains.tsv"))
output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build_dir, "scan_chains.png")
hop_limit = 15.0
chain_base = 32
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# MACRO SIZES
sizes = {}
for lef in (os.path.join(build_dir, "..", "ldr_tile", "ldr_tile.lef"), platform + "/lef/fakeram7_256x256.lef"):
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# DIE, MACROS AND LATCHES FROM THE DEF
die = None
unit = 1000.0
macros = []
latches = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(os.path.join(build_dir, stage + ".def")) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = [n / unit for n in numbers[:4]]
        elif line.startswith("END COMPONENTS"):
            break
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((master, int(x) / unit, int(y) / unit, width, height))
        elif name.startswith("scan_lockup_"):
            latches.append((int(x) / unit, int(y) / unit))

# CHAINS
chains = {}
for row in csv.DictReader(open(chains_file), delimiter="\t"):
    chains.setdefault(int(row["chain"]), []).append((float(row["x_um"]), float(row["y_um"]), row["instance"], row["clock"]))

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("scan")
to_dbu = lambda value: int(round(value / layout.dbu))

def layer(number):
    return layout.layer(number, 0)

top.shapes(layer(1)).insert(db.Box(to_dbu(die[0]), to_dbu(die[1]), to_dbu(die[2]), to_dbu(die[3])))
for master, x, y, width, height in macros:
    target = layer(2) if master == "ldr_tile" else layer(3)
    top.shapes(target).insert(db.Box(to_dbu(x), to_dbu(y), to_dbu(x + width), to_dbu(y + height)))
for x, y in latches:
    top.shapes(layer(32)).insert(db.Box(to_dbu(x - 1.0), to_dbu(y - 1.0), to_dbu(x + 1.0), to_dbu(y + 1.0)))

long_hops = []
for chain, flops in sorted(chains.items()):
    for index, (x, y, name, clock) in enumerate(flops):
        top.shapes(layer(10 + chain)).insert(db.Box(to_dbu(x - 0.35), to_dbu(y - 0.35), to_dbu(x + 0.35), to_dbu(y + 0.35)))
        if index == 0:
            continue
        px, py, previous, _ = flops[index - 1]
        length = abs(x - px) + abs(y - py)
        # Drawn as the Manhattan path that the hop is measured by.
        points = [db.Point(to_dbu(px), to_dbu(py)), db.Point(to_dbu(x), to_dbu(py)), db.Point(to_dbu(x), to_dbu(y))]
        if length > hop_limit:
            top.shapes(layer(30)).insert(db.Path(points, to_dbu(1.2)))
            long_hops.append((chain, index, length, previous, px, py, name, x, y))
        else:
            top.shapes(layer(20 + chain)).insert(db.Path(points, to_dbu(0.3)))

for number, (chain, index, length, previous, px, py, name, x, y) in enumerate(long_hops, 1):
    label = "%d" % number
    top.shapes(layer(31)).insert(db.Text(label, db.Trans(db.Vector(to_dbu((px + x) / 2), to_dbu(max(py, y) + 2.0)))))

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "6")
view.set_config("text-font", "1")
view.set_config("text-visible", "true")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
chain_colors = [0x1f77b4, 0x2ca02c, 0x9467bd, 0xff7f0e]

def show(number, fill, frame, width=1, dither=0):
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

show(2, 0xd8d8d8, 0x808080)
show(3, 0xc8d8f0, 0x4060a0)
show(1, 0xffffff, 0x000000, dither=1)
for chain in range(4):
    show(20 + chain, chain_colors[chain], chain_colors[chain])
for chain in range(4):
    show(10 + chain, chain_colors[chain], chain_colors[chain])
show(32, 0x000000, 0x000000)
show(30, 0xe00000, 0xe00000)
show(31, 0xc00000, 0xc00000)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
view.save_image(output, 4400, 1000)

# LONG HOPS
print("number\tchain\tposition\tlength_um\tfrom\tfrom_x\tfrom_y\tto\tto_x\tto_y")
for number, (chain, index, length, previous, px, py, name, x, y) in enumerate(long_hops, 1):
    print("%d\t%d\t%d\t%.2f\t%s\t%.1f\t%.1f\t%s\t%.1f\t%.1f" % (number, chain + chain_base, index, length, previous, px, py, name, x, y))
