#!/usr/bin/env python3
import argparse
import os
import re
import sys


class ViewError(Exception):
    pass


def read_power(path):
    figures = {"blocks": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "block" and len(fields) == 3:
                figures["blocks"][fields[1]] = int(fields[2])
            elif fields[0] == "clock" and len(fields) == 3:
                figures["clock"] = (fields[1], float(fields[2]))
            elif fields[0] in ("internal_w", "switching_w", "leakage_w") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] == "corner" and len(fields) == 2:
                figures["corner"] = fields[1]
            else:
                raise ViewError(f"{path}: unparsed line {line.strip()!r}")
    for key in ("corner", "clock", "internal_w", "switching_w", "leakage_w"):
        if key not in figures:
            raise ViewError(f"{path} gives no {key}")
    return figures


# ABSTRACT
# The supply straps above the signal layers become the supply pins, and those layers
# lose the obstruction that covers the whole block.
def abstract(args):
    with open(args.lef) as handle:
        text = handle.read()
    shapes = {}
    with open(args.supply) as handle:
        header = handle.readline().split()
        if header != ["net", "layer", "x_min_um", "y_min_um", "x_max_um", "y_max_um"]:
            raise ViewError(f"{args.supply}: unexpected header {header}")
        for line in handle:
            net, layer, *box = line.split()
            shapes.setdefault(net, {}).setdefault(layer, []).append(box)
    layers = sorted({layer for by_layer in shapes.values() for layer in by_layer})
    if not layers:
        raise ViewError(f"{args.supply} holds no supply shape")

    for net, by_layer in shapes.items():
        start = text.find(f"\n  PIN {net}\n")
        end = text.find(f"\n  END {net}\n", start)
        ports_start = text.find("\n    PORT\n", start, end)
        if start < 0 or end < 0 or ports_start < 0:
            raise ViewError(f"{args.lef} has no supply pin {net} with a port")
        ports = ["\n    PORT\n"]
        for layer in sorted(by_layer):
            ports.append(f"      LAYER {layer} ;\n")
            ports += [f"        RECT  {' '.join(box)} ;\n" for box in by_layer[layer]]
        ports.append("    END")
        text = text[:ports_start] + "".join(ports) + text[end:]

    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        raise ViewError(f"{args.lef} has no obstruction")
    kept = []
    removed = []
    for group in re.findall(r"    LAYER \S+ ;\n(?:     .*\n)*", text[start + 7:end + 1]):
        layer = group.split()[1]
        if layer in layers:
            removed.append(layer)
        else:
            kept.append(group)
    if sorted(removed) != layers:
        raise ViewError(f"obstructions on {removed}, supply layers {layers}")
    text = text[:start + 7] + "".join(kept) + text[end + 1:]

    with open(args.output, "w") as handle:
        handle.write(text)
    pins = ", ".join(f"{net} on {' '.join(sorted(by_layer))}" for net, by_layer in sorted(shapes.items()))
    print(f"handoff_views: {args.output}: supply pins {pins}; no obstruction on {' '.join(layers)}")


# TIMING MODEL WITH POWER
# Leakage and the energy of one clk cycle, the level's own figures plus those of its
# hardened blocks, whose timing views carry none. The whole dynamic energy is put on
# the rising and falling edges of clk, half on each.
def liberty(args):
    with open(args.lib) as handle:
        text = handle.read()
    own = read_power(args.power)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        blocks[name] = read_power(path)
        if blocks[name]["corner"] != own["corner"]:
            raise ViewError(f"{path} is of corner {blocks[name]['corner']}, not {own['corner']}")
    leakage = own["leakage_w"]
    dynamic = own["internal_w"] + own["switching_w"]
    for name, figures in blocks.items():
        count = own["blocks"].get(name)
        if not count:
            raise ViewError(f"{args.power} counts no instance of {name}")
        leakage += count * figures["leakage_w"]
        dynamic += count * (figures["internal_w"] + figures["switching_w"])
    clock, period_ps = own["clock"]

    units = {
        "time": re.search(r'time_unit : "1ps";', text),
        "leakage": re.search(r"leakage_power_unit : 1pW;", text),
        "capacitance": re.search(r"capacitive_load_unit \(1,fF\);", text),
        "voltage": re.search(r'voltage_unit : "1V";', text),
    }
    missing = [name for name, found in units.items() if not found]
    if missing:
        raise ViewError(f"{args.lib}: unexpected {' and '.join(missing)} unit")
    # Internal energy is in capacitance times voltage squared, here fJ.
    half_cycle_fj = dynamic * period_ps * 1e-12 / 2 * 1e15

    cell = re.search(r'  cell \("([^"]+)"\) \{\n    area : [0-9.]+;\n', text)
    if not cell:
        raise ViewError(f"{args.lib} has no cell with an area")
    added = (f'  cell ("{cell.group(1)}") {{\n    area : {args.area:.3f};\n'
             f"    cell_leakage_power : {leakage * 1e12:.1f};\n")
    text = text[:cell.start()] + added + text[cell.end():]
    pin = re.search(rf'    pin\("{clock}"\) \{{\n', text)
    if not pin:
        raise ViewError(f"{args.lib} has no pin {clock}")
    energy = (f"      internal_power() {{\n"
              f'        rise_power(scalar) {{\n          values("{half_cycle_fj:.1f}");\n        }}\n'
              f'        fall_power(scalar) {{\n          values("{half_cycle_fj:.1f}");\n        }}\n'
              f"      }}\n")
    text = text[:pin.end()] + energy + text[pin.end():]
    comment = re.search(r'  comment : "";\n', text)
    if not comment or not args.comment:
        raise ViewError(f"{args.lib} has no empty comment to fill")
    text = text[:comment.start()] + f'  comment : "{args.comment}";\n' + text[comment.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"handoff_views: {args.output}: area {args.area:.3f} um2, leakage {leakage * 1e3:.3f} mW, "
          f"{2 * half_cycle_fj / 1e3:.2f} pJ a {clock} cycle ({dynamic * 1e3:.1f} mW at {1e3 / period_ps:.3f} GHz)")


# PARASITICS
# The router's names may hold brackets that belong to the name (scan_out[3]_chain),
# which its SPEF writer leaves bare. A timer that reads the file under an instance
# of the block then finds no such net, so such brackets are escaped. A bus index at
# the end of a name stays as it is.
BARE_BRACKET = re.compile(r"(?<!\\)\[([0-9]+)(?<!\\)\](?!$)")


def parasitics(args):
    renamed = 0
    in_map = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                escaped = BARE_BRACKET.sub(r"\\[\1\\]", name)
                if escaped != name:
                    renamed += 1
                    line = f"{index} {escaped}\n"
            target.write(line)
    print(f"handoff_views: {args.output}: {renamed} names with brackets inside them escaped")


def lef_size(path):
    with open(path) as handle:
        size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read(), re.M)
    if not size:
        raise ViewError(f"{path} gives no SIZE")
    return float(size.group(1)) * float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("supply")
    lef.add_argument("-o", "--output", required=True)
    lib = commands.add_parser("liberty")
    lib.add_argument("lib")
    lib.add_argument("power")
    lib.add_argument("--block", action="append", default=[], help="MASTER=POWER_FILE")
    lib.add_argument("--lef", required=True, help="abstract whose outline gives the area")
    lib.add_argument("--comment", required=True)
    lib.add_argument("-o", "--output", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "lef":
            abstract(args)
        elif args.command == "spef":
            parasitics(args)
        else:
            args.area = lef_size(args.lef)
            liberty(args)
    except (ViewError, OSError) as error:
        print(f"handoff_views: {error}")
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
