import re
import sys
from collections import defaultdict

# lane_pin_tracks.py TOP_DEF TILE_LEF

LANES_PER_TILE = 8
PINS_PER_LANE = 84             # 80 data, valid, active, credit, down

def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)

if len(sys.argv) != 3:
    fail("usage: lane_pin_tracks.py TOP_DEF TILE_LEF")

tile_width = None
try:
    with open(sys.argv[2]) as lef:
        for line in lef:
            size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if size:
                tile_width = float(size.group(1))
                break
except OSError as error:
    fail("cannot read %s: %s" % (sys.argv[2], error))
if tile_width is None:
    fail("no SIZE in %s" % sys.argv[2])

# DEF
unit = None
track_start = None
track_step = None
tile_x = {}
pins = {}
section = None
pin_name = None
pin_layer = None
lane_pin = re.compile(r"lane_(data|valid|active|credit|down)\[(\d+)\]$")
try:
    with open(sys.argv[1]) as top:
        for line in top:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M5":
                track_start = int(words[2])
                track_step = int(words[6])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 7 and words[2] == "ldr_tile":
                tile = re.search(r"gen_port\\?\[(\d+)\\?\]", words[1])
                if tile:
                    tile_x[int(tile.group(1))] = int(words[words.index("(") + 1])
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1] if lane_pin.match(words[1]) else None
                    pin_layer = None
                elif pin_name and words[:2] == ["+", "LAYER"]:
                    pin_layer = words[2]
                elif pin_name and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    pins[pin_name] = (pin_layer, int(words[3]))
except OSError as error:
    fail("cannot read %s: %s" % (sys.argv[1], error))

if unit is None or track_step is None:
    fail("no units or no M5 tracks in %s" % sys.argv[1])
if len(tile_x) != 8:
    fail("found %d tiles, expected 8" % len(tile_x))

# PINS BY TILE
# Each lane pin needs an M5 track of its own for its straight wire to the tile pin above it.
tiles = defaultdict(list)
for name, (layer, x) in pins.items():
    kind, index = lane_pin.match(name).groups()
    lane = int(index) // 80 if kind == "data" else int(index)
    tiles[lane // LANES_PER_TILE].append((x, name, layer))

misses = []
expected = LANES_PER_TILE * PINS_PER_LANE
if sorted(tiles) != list(range(8)):
    misses.append("lane pins found for tiles %s" % sorted(tiles))

owners = defaultdict(list)
for tile in sorted(tiles):
    row = sorted(tiles[tile])
    if len(row) != expected:
        misses.append("tile %d has %d lane pins, expected %d" % (tile, len(row), expected))
    for x, name, layer in row:
        if layer != "M5":
            misses.append("%s is on %s, not M5" % (name, layer))
        if (x - track_start) % track_step:
            misses.append("%s at x = %.3f um is off the M5 tracks" % (name, x / unit))
        owners[(x - track_start) // track_step].append(name)
    low = tile_x[tile]
    high = low + round(tile_width * unit)
    outside = [name for x, name, layer in row if not low <= x <= high]
    if outside:
        misses.append("tile %d: %d lane pins outside the tile's width, first %s" % (tile, len(outside), outside[0]))
    gaps = [(b[0] - a[0]) / track_step for a, b in zip(row, row[1:])]
    if gaps:
        print("tile %d: %d pins over %.3f um, %.3f um from its west edge, neighbours %g to %g M5 tracks apart, "
              "average pitch %.4f um" % (tile, len(row), (row[-1][0] - row[0][0]) / unit, (row[0][0] - low) / unit,
                                         min(gaps), max(gaps), (row[-1][0] - row[0][0]) / unit / (len(row) - 1)))

shared = {track: names for track, names in owners.items() if len(names) > 1}
for track, names in sorted(shared.items()):
    misses.append("M5 track at x = %.3f um holds %s" % ((track_start + track * track_step) / unit, " and ".join(names)))

print("FIGURE lane_pins %d" % len(pins))
print("FIGURE lane_pin_track_pitch_um %.3f" % (track_step / unit))
print("FIGURE lane_pins_sharing_a_track %d" % sum(len(names) for names in shared.values()))
for miss in misses:
    print("MISS " + miss)
if misses:
    print("FAIL")
    sys.exit(1)
print("PASS")
