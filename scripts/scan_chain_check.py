#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from testability import ParseError, read_verilog  # noqa: E402

# Cells that pass a scan or clock signal from A to Y, and whether they invert it.
PASS_CELLS = (("BUF", False), ("HB", False), ("INV", True))


# Output pins of the kit's cells that a scan or clock path can leave by.
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q"}


def pass_cell(master):
    for prefix, inverts in PASS_CELLS:
        if master.startswith(prefix):
            return inverts
    return None


class CheckError(Exception):
    pass


class Level:
    """Connectivity of one flat module: the pins on each net, and each net's driver."""

    def __init__(self, module, blocks):
        self.module = module
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for master, name, pins, _line in module.instances:
            self.masters[name] = master
            self.pins[name] = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                for offset, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    self.pins[name][key] = bit
                    if master in blocks:
                        output = blocks[master].directions.get(pin) == "output"
                    else:
                        output = key in OUTPUT_PINS
                    if output:
                        self.drivers[bit] = (name, key)
                    else:
                        self.loads.setdefault(bit, []).append((name, key))

    # The scan path from a net: through buffers and inverters to the one scan input
    # that it reaches (SI of a scan flop, D of a lockup latch, a tile's scan_in or an
    # output port), with the number of inversions on the way.
    def next_scan_input(self, net, ports):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                master = self.masters[name]
                inverts = pass_cell(master)
                if inverts is not None and pin == "A":
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((output, inversions + inverts))
                elif master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("lockup", name, inversions))
                elif master == "ldr_tile" and pin.startswith("scan_in["):
                    found.append(("tile", (name, pin), inversions))
        if len(found) != 1:
            raise CheckError(f"the scan path from net {net} reaches {len(found)} scan inputs: {found[:4]}")
        return found[0]

    # The port that a clock pin's net comes from, through buffers, inverters and clock
    # gates, with the number of inversions.
    def clock_source(self, net, cache):
        path = []
        inversions = 0
        while net not in cache:
            path.append((net, inversions))
            if net in self.module.directions:
                cache[net] = (net, 0)
                break
            driver = self.drivers.get(net)
            if not driver:
                raise CheckError(f"clock net {net} has no driver")
            name, pin = driver
            master = self.masters[name]
            inverts = pass_cell(master)
            if inverts is not None and pin == "Y":
                net = self.pins[name]["A"]
                inversions += inverts
            elif master.startswith("ICG") and pin == "GCLK":
                net = self.pins[name]["CLK"]
            else:
                raise CheckError(f"clock net {path[0][0]} passes {master} {name}/{pin}")
        port, tail = cache[net]
        for step, count in path:
            cache[step] = (port, tail + inversions - count)
        return cache[path[0][0]] if path else cache[net]


def scan_range(module):
    for port in ("scan_in", "scan_out"):
        if module.directions.get(port) is None or port not in module.ranges:
            raise CheckError(f"module {module.name} has no bus {port}")
    high, low = module.ranges["scan_in"]
    if module.ranges["scan_out"] != (high, low) or low != 0:
        raise CheckError(f"module {module.name} has scan_in [{high}:{low}] and scan_out {module.ranges['scan_out']}")
    return range(high + 1)


def read_definition(path):
    chains = {}
    header = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "chain":
                if len(fields) % 2 != 0:
                    raise CheckError(f"{path}:{number}: unparsed chain line")
                current = int(fields[1])
                record = dict(zip(fields[2::2], fields[3::2]))
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} given twice")
                chains[current] = (record, [])
            elif kind in ("cell", "lockup"):
                if current is None or int(fields[1]) != current:
                    raise CheckError(f"{path}:{number}: {kind} outside its chain")
                expected = 8 if kind == "cell" else 7
                if len(fields) != expected:
                    raise CheckError(f"{path}:{number}: {kind} line has {len(fields)} fields, expected {expected}")
                chains[current][1].append((number, kind, fields[2:]))
            elif kind in ("format", "design", "hierarchy_separator", "chains", "longest"):
                header[kind] = fields[1:]
            elif kind in ("tap", "hold", "mode"):
                continue
            else:
                raise CheckError(f"{path}:{number}: unknown record {kind}")
    if header.get("format") != ["ldr_scan_chains", "1"]:
        raise CheckError(f"{path}: format {header.get('format')} is not ldr_scan_chains 1")
    return header, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    args = parser.parse_args()

    try:
        header, chains = read_definition(args.definition)
        tile_module = read_verilog(args.tile_netlist)["ldr_tile"]
        top = Level(read_verilog(args.top_netlist)["ldr_top"], {"ldr_tile": tile_module})
        tile = Level(tile_module, {})
        scan_inputs = [f"scan_in[{index}]" for index in scan_range(top.module)]
        scan_outputs = {f"scan_out[{index}]" for index in scan_range(top.module)}
        tile_outputs = {f"scan_out[{index}]" for index in scan_range(tile.module)}
    except (CheckError, ParseError, KeyError, OSError) as error:
        print(f"scan_chain_check: {error}")
        print("FAIL")
        return 1

    separator = header.get("hierarchy_separator", ["/"])[0]
    top_clock_cache = {}
    tile_clock_cache = {}
    failures = []
    listed = set()

    # TRACE EACH CHAIN FROM ITS SCAN INPUT
    for index, port in enumerate(scan_inputs):
        if index not in chains:
            failures.append(f"chain {index}: not in the definition")
            continue
        record, items = chains[index]
        try:
            traced = []
            level, prefix, net, inversions = top, "", port, 0
            tile_instance = None
            while True:
                kind, target, steps = level.next_scan_input(net, scan_outputs if level is top else tile_outputs)
                inversions += steps
                if kind == "port" and level is top:
                    out_port = target
                    break
                if kind == "port":
                    # Leaving the tile: carry on from the net on the instance's scan_out pin.
                    net = top.pins[tile_instance][target]
                    level, prefix = top, ""
                    continue
                if kind == "tile":
                    tile_instance, pin = target
                    level, prefix, net = tile, tile_instance + separator, pin
                    continue
                cache = top_clock_cache if level is top else tile_clock_cache
                clock_net = level.pins[target]["CLK"]
                clock, clock_inversions = level.clock_source(clock_net, cache)
                if level is tile:
                    clock, more = top.clock_source(top.pins[tile_instance][clock], top_clock_cache)
                    clock_inversions += more
                traced.append((kind, prefix + target, level.masters[target], clock, clock_inversions % 2, inversions % 2))
                net = level.pins[target]["QN" if kind == "flop" else "Q"]
                inversions += kind == "flop"
        except CheckError as error:
            failures.append(f"chain {index}: {error}")
            continue

        # COMPARE WITH THE DEFINITION
        problems = []
        flops = [item for item in traced if item[0] == "flop"]
        expected_out = f"scan_out[{index}]"
        if record.get("scan_in") != port:
            problems.append(f"scan_in {record.get('scan_in')}, traced from {port}")
        if record.get("scan_out") != expected_out or out_port != expected_out:
            problems.append(f"scan_out {record.get('scan_out')}, traced to {out_port}")
        if record.get("length") != str(len(flops)):
            problems.append(f"length {record.get('length')}, traced {len(flops)} flops")
        if record.get("out_inversion") != str(inversions % 2):
            problems.append(f"out_inversion {record.get('out_inversion')}, traced {inversions % 2}")
        clocks = []
        for item in flops:
            if item[3] not in clocks:
                clocks.append(item[3])
        if record.get("clocks") != ",".join(clocks):
            problems.append(f"clocks {record.get('clocks')}, traced {','.join(clocks)}")
        if record.get("lockups") != str(len(traced) - len(flops)):
            problems.append(f"lockups {record.get('lockups')}, traced {len(traced) - len(flops)}")
        if len(items) != len(traced):
            problems.append(f"{len(items)} cells listed, {len(traced)} traced")
        listed.update(fields[1] for _line, _kind, fields in items)
        position = 0
        for (line, kind, fields), (traced_kind, name, master, clock, clock_inverted, inverted) in zip(items, traced):
            if kind == "cell":
                expected = [str(position), name, master, clock, "fall" if clock_inverted else "rise", str(inverted)]
            else:
                expected = [str(position), name, master, clock, "high" if clock_inverted else "low"]
            if kind != ("cell" if traced_kind == "flop" else "lockup") or fields != expected:
                problems.append(f"line {line} lists {kind} {' '.join(fields)}, traced {traced_kind} {' '.join(expected)}")
                break
            position += kind == "cell"
        if problems:
            failures.append(f"chain {index}: " + "; ".join(problems[:3]))
        else:
            print(f"chain {index}: {port} to {out_port}, {len(flops)} flops and {len(traced) - len(flops)} lockup "
                  f"latches as listed, clocks {record.get('clocks')}")

    extra = sorted(set(chains) - set(range(len(scan_inputs))))
    if extra:
        failures.append(f"chains {extra} have no scan_in port in the netlist")
    if header.get("chains") != [str(len(scan_inputs))]:
        failures.append(f"the definition gives {header.get('chains')} chains, the netlist has {len(scan_inputs)} scan inputs")

    # Every scan flop of the netlists must stand on a chain.
    tiles = [name for name, master in top.masters.items() if master == "ldr_tile"]
    scan_flops = {name for name, master in top.masters.items() if master.startswith("SDFH")}
    for instance in tiles:
        scan_flops |= {instance + separator + name for name, master in tile.masters.items() if master.startswith("SDFH")}
    missing = scan_flops - listed
    if missing:
        failures.append(f"{len(missing)} scan flops of the netlists are on no listed chain, e.g. {sorted(missing)[0]}")

    for failure in failures:
        print(failure)
    print(f"FIGURE scan_chains_read_back {len(chains) - sum(f.startswith('chain ') for f in failures)} of {len(scan_inputs)}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
