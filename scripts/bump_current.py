import csv
import re
import sys
import tomllib
from collections import defaultdict

# bump_current.py IR_DIR SIGNOFF_TOML [NET ...]

ir_dir, config_path = sys.argv[1:3]
nets = sys.argv[3:] or ["VDD", "VSS"]
source_half = 0.8                # um, half the width of the M9 strap under a source
group_reach = 10.0               # um, farther than a strap group or a pad reaches

def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)

def log_value(net, label):
    try:
        with open("%s/%s.log" % (ir_dir, net)) as log:
            for line in log:
                if line.startswith(label):
                    return float(line.split(":")[1].split()[0])
    except OSError as error:
        fail("cannot read the log of %s: %s" % (net, error))
    fail("no '%s' in the log of %s" % (label, net))

try:
    with open(config_path, "rb") as config:
        sources = tomllib.load(config)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail("no sources in %s: %s" % (config_path, error))

supply = log_value("VDD", "Supply voltage")
for net in nets:
    if net not in sources:
        fail("no sources for %s in %s" % (net, config_path))

    # BUMPS FROM THE SOURCES
    # Sources closer than group_reach in x and y belong to one pad.
    points = sorted((x, y) for layer, x, y in sources[net])
    bump_of = {}
    bumps = []
    for x, y in points:
        for index, members in enumerate(bumps):
            if any(abs(x - mx) < group_reach and abs(y - my) < group_reach for mx, my in members):
                members.append((x, y))
                bump_of[(x, y)] = index
                break
        else:
            bump_of[(x, y)] = len(bumps)
            bumps.append([(x, y)])
    columns = defaultdict(list)
    for (x, y), index in bump_of.items():
        columns[int(x // group_reach)].append((x, y, index))

    def bump_at(layer, x, y):
        if layer != "M9":
            return None
        for column in (int(x // group_reach) - 1, int(x // group_reach), int(x // group_reach) + 1):
            for sx, sy, index in columns.get(column, []):
                if abs(x - sx) <= source_half and abs(y - sy) <= source_half:
                    return index
        return None

    # CURRENT LEAVING EACH BUMP
    # Every source point sits at the supply, so all current at its edge flows out of it.
    # The bumps of a net must add up to the analysed power over the supply.
    current = defaultdict(float)
    try:
        with open("%s/%s.current.csv" % (ir_dir, net)) as table:
            rows = csv.reader(table)
            next(rows)
            for row in rows:
                if row[0] != "M9" and row[3] != "M9":
                    continue
                first = bump_at(row[0], float(row[1]), float(row[2]))
                second = bump_at(row[3], float(row[4]), float(row[5]))
                if first == second:
                    continue
                for index in (first, second):
                    if index is not None:
                        current[index] += float(row[6])
    except (OSError, StopIteration, IndexError, ValueError) as error:
        fail("cannot read the currents of %s: %s" % (net, error))

    total = sum(current.values())
    expected = log_value(net, "Total power") / supply
    if not bumps or abs(total - expected) > 0.01 * expected:
        fail("%s: %d bumps carry %.4f A, the analysis draws %.4f A" % (net, len(bumps), total, expected))
    peak = max(range(len(bumps)), key=lambda index: current[index])
    centre_x = sum(x for x, y in bumps[peak]) / len(bumps[peak])
    centre_y = sum(y for x, y in bumps[peak]) / len(bumps[peak])
    print("%s: %d bumps, %.1f mA in all, mean %.2f mA, peak %.2f mA at x = %.2f um, y = %.2f um, least %.3f mA"
          % (net, len(bumps), 1e3 * total, 1e3 * total / len(bumps), 1e3 * current[peak], centre_x, centre_y,
             1e3 * min(current[index] for index in range(len(bumps)))))
    print("FIGURE bump_current_peak_%s_ma %.2f" % (net, 1e3 * current[peak]))
    print("FIGURE bump_current_mean_%s_ma %.2f" % (net, 1e3 * total / len(bumps)))
    print("FIGURE segment_current_peak_%s_ma %.2f" % (net, 1e3 * log_value(net, "Maximum current")))
print("PASS")
