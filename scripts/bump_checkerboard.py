import re
import sys

# Keeps every other bump of each rail, as on an array with 50 um between neighbouring
# bumps of either rail, and prints the sign-off configuration with those sources only.
pitch = 50.0
first_row = {"VDD": 25.0, "VSS": 50.0}
pad_reach = 8.0

text = open(sys.argv[1]).read()
kept_total = {}

def thin(match):
    net, body = match.group(1), match.group(2)
    points = re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', body)
    kept = []
    bumps = set()
    for layer, x, y in points:
        column = int(float(x) // pitch)
        row = round((float(y) - first_row[net]) / pitch)
        if abs(float(y) - (first_row[net] + row * pitch)) > pad_reach + 0.01:
            sys.exit("point %s, %s of %s is on no bump" % (x, y, net))
        if (column + row) % 2 == 0:
            kept.append('["%s", %s, %s]' % (layer, x, y))
            bumps.add((column, row))
    kept_total[net] = (len(points), len(kept), len(bumps))
    return "sources.%s = [%s]" % (net, ", ".join(kept))

out = re.sub(r"sources\.(VDD|VSS) = \[(.*)\]", thin, text)
if set(kept_total) != {"VDD", "VSS"}:
    sys.exit("no sources found for %s" % sorted({"VDD", "VSS"} - set(kept_total)))
for net, (points, kept, bumps) in sorted(kept_total.items()):
    sys.stderr.write("%s: %d of %d source points kept, %d bumps\n" % (net, kept, points, bumps))
sys.stdout.write(out)
