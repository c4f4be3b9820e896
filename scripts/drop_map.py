import csv
import struct
import sys
import zlib

# drop_map.py VOLTAGE_CSV NET SUPPLY_V DIE_W_UM DIE_H_UM OUT.png [SCALE_PCT]
path, net, supply, width, height, out = sys.argv[1:7]
supply = float(supply)
width = int(float(width) + 0.999)
height = int(float(height) + 0.999)
scale = float(sys.argv[7]) if len(sys.argv) > 7 else 1.6

worst = {}
count = 0
with open(path) as handle:
    reader = csv.DictReader(handle)
    for row in reader:
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        key = (int(float(row["X location"])), int(float(row["Y location"])))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
        count += 1
if not count:
    sys.exit("no pins in %s" % path)


# Blue for no drop, red at the scale (the limit), white above it; grey where no pin is.
def colour(drop):
    share = 100.0 * drop / supply / scale
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.5, (40, 180, 80)), (0.8, (240, 200, 30)), (1.0, (220, 30, 30))]
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


zoom = 2
rows = []
for y in range(height - 1, -1, -1):
    line = bytearray()
    for x in range(width):
        pixel = colour(worst[(x, y)]) if (x, y) in worst else (90, 90, 90)
        line.extend(bytes(pixel) * zoom)
    for _ in range(zoom):
        rows.append(b"\x00" + bytes(line))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    handle.write(chunk(b"IEND", b""))
top = max(worst.items(), key=lambda item: item[1])
print("%s: %d pins, worst %.1f mV (%.2f%%) at %s um" % (net, count, top[1] * 1000, 100 * top[1] / supply, top[0]))
