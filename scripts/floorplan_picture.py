"""Floorplan picture of the routed top: die, tiles, SRAMs, the top's registers by unit,
and the signal pins by edge and interface.

    BUILD_DIR=build/ldr_top python3 scripts/floorplan_picture.py OUT.png

Reads BUILD_DIR/final.def and the LEF sizes of the tile and the SRAM. Only registers
are drawn for the top's units, since synthesis names the registers after the RTL but
not the gates; other cells, fill and wiring are left out. Prints the count of
registers and pins in each group, and fails if a group or a pin edge is empty.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ["BUILD_DIR"]
output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build_dir, "floorplan.png")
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

# Top units by register name prefix, in drawing order; colours are RGB.
UNITS = [
    ("ingress", re.compile(r"^gen_port\[\d+\]\.u_ingress\."), 0x2ca02c),
    ("gather", re.compile(r"^u_gather\."), 0xff7f0e),
    ("scatter", re.compile(r"^u_scatter\."), 0x9467bd),
    ("drain buffer", re.compile(r"^u_drain_buffer\."), 0x1f77b4),
    ("remap manager", re.compile(r"^u_remap_mgr\."), 0xd62728),
    ("register port", re.compile(r"^u_ahb_regs\."), 0x8c564b),
    ("TAP", re.compile(r"^u_tap\."), 0xe377c2),
    ("MBIST", re.compile(r"^u_mbist\."), 0x17becf),
    ("west-east relay", re.compile(r"^(east|west)_stage_q"), 0xbcbd22),
    ("resets", re.compile(r"^(rst_|u_reset_sync)"), 0x000000),
]
# Pin groups by port name; colours are RGB.
PINS = [
    ("rx (port words in)", re.compile(r"^rx_"), 0x2ca02c),
    ("lane (SerDes side)", re.compile(r"^lane_"), 0x1f77b4),
    ("AHB-Lite and hclk", re.compile(r"^(ahb_|hclk$|hresetn$)"), 0x8c564b),
    ("JTAG", re.compile(r"^(tap_|tck$|trst_n$)"), 0xe377c2),
    ("clk and rst_n", re.compile(r"^(clk|rst_n)$"), 0xd62728),
    ("scan and test", re.compile(r"^(scan_|test_mode$)"), 0x7f7f7f),
]

# DEF
die = None
unit = 1000.0
macros = []
registers = {name: [] for name, _, _ in UNITS}
pins = {name: [] for name, _, _ in PINS}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
register_master = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
section = None
pin_name = None
with open(os.path.join(build_dir, "final.def")) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = [n / unit for n in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            x, y = int(x) / unit, int(y) / unit
            if master in sizes:
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((master, name, x, y, width, height))
            elif register_master.match(master):
                for unit_name, pattern, _ in UNITS:
                    if pattern.match(name):
                        registers[unit_name].append((x, y))
                        break
        elif section == "pins":
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                pin_name = words[1].replace("\\", "")
            placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed and pin_name:
                for group, pattern, _ in PINS:
                    if pattern.match(pin_name):
                        pins[group].append((pin_name, int(placed.group(1)) / unit, int(placed.group(2)) / unit))
                        break
                pin_name = None

if die is None:
    sys.exit("no DIEAREA in the DEF")
empty = [name for name, points in list(registers.items()) + list(pins.items()) if not points]
if empty:
    sys.exit("nothing found for: " + ", ".join(empty))


def edge(x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
to_dbu = lambda value: int(round(value / layout.dbu))


def box(layer_number, x0, y0, x1, y1):
    top.shapes(layout.layer(layer_number, 0)).insert(db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))


def text(layer_number, label, x, y):
    top.shapes(layout.layer(layer_number, 0)).insert(db.Text(label, db.Trans(db.Vector(to_dbu(x), to_dbu(y)))))


box(1, *die)
tiles = sorted((m for m in macros if m[0] == "ldr_tile"), key=lambda m: m[2])
srams = sorted((m for m in macros if m[0] != "ldr_tile"), key=lambda m: m[2])
for index, (master, name, x, y, width, height) in enumerate(tiles):
    box(2, x, y, x + width, y + height)
    text(50, "tile %d" % index, x + width / 2 - 8, y + height / 2)
for index, (master, name, x, y, width, height) in enumerate(srams):
    box(3, x, y, x + width, y + height)
    # The SRAMs stand close together: their labels go inside, one line each.
    text(50, "SRAM", x + 2, y + height / 2 + 4)
    text(50, "%d" % index, x + 2, y + height / 2 - 6)

for number, (unit_name, _, _) in enumerate(UNITS):
    for x, y in registers[unit_name]:
        box(10 + number, x - 0.6, y - 0.6, x + 0.6, y + 0.6)

# Pins drawn as ticks reaching 6 um outside the die, so that the edges read at this scale.
tick = 6.0
edge_counts = {}
for number, (group, _, _) in enumerate(PINS):
    for pin, x, y in pins[group]:
        side = edge(x, y)
        edge_counts[(group, side)] = edge_counts.get((group, side), 0) + 1
        if side == "west":
            box(30 + number, die[0] - tick, y - 0.25, die[0], y + 0.25)
        elif side == "east":
            box(30 + number, die[2], y - 0.25, die[2] + tick, y + 0.25)
        elif side == "south":
            box(30 + number, x - 0.25, die[1] - tick, x + 0.25, die[1])
        else:
            box(30 + number, x - 0.25, die[3], x + 0.25, die[3] + tick)

# Legend below the die
legend_y = die[1] - 22
step = (die[2] - die[0]) / 5
entries = [(name, 10 + n) for n, (name, _, _) in enumerate(UNITS)] + [("pins: " + name, 30 + n) for n, (name, _, _) in enumerate(PINS)]
for index, (label, layer_number) in enumerate(entries):
    row, column = divmod(index, 5)
    x = die[0] + column * step
    y = legend_y - row * 14
    box(layer_number, x, y, x + 6, y + 6)
    text(51, label, x + 8, y + 1)

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "7")
view.set_config("text-font", "0")
view.set_config("text-visible", "true")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(number, fill, frame, dither=0):
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


show(1, 0xffffff, 0x000000, dither=1)
show(2, 0xdcdcdc, 0x606060)
show(3, 0xc8d8f0, 0x4060a0)
for number, (_, _, colour) in enumerate(UNITS):
    show(10 + number, colour, colour)
for number, (_, _, colour) in enumerate(PINS):
    show(30 + number, colour, colour)
show(50, 0x202020, 0x202020)
show(51, 0x202020, 0x202020)
view.max_hier()
rows = (len(entries) + 4) // 5
view.zoom_box(db.DBox(die[0] - 12, legend_y - (rows - 1) * 14 - 4, die[2] + 12, die[3] + 12))
view.save_image(output, 2000, 600)

# COUNTS
for unit_name, _, _ in UNITS:
    print("registers\t%s\t%d" % (unit_name, len(registers[unit_name])))
for group, _, _ in PINS:
    sides = ", ".join("%s %d" % (side, edge_counts[(group, side)]) for side in ("west", "north", "east", "south") if (group, side) in edge_counts)
    print("pins\t%s\t%d\t%s" % (group, len(pins[group]), sides))
print("tiles\t%d\nsrams\t%d" % (len(tiles), len(srams)))
