#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from interface_maps import MapError, tap  # noqa: E402
from testability import ParseError, read_verilog  # noqa: E402

SEPARATOR = "/"


class ChainError(Exception):
    pass


def setting(path, name):
    with open(path) as handle:
        found = re.findall(rf"^set {name} (\S+)", handle.read(), re.M)
    if len(found) != 1:
        raise ChainError(f"{path} sets {name} {len(found)} times, expected once")
    return found[0]


def period_ns(path, clock):
    with open(path) as handle:
        found = re.findall(rf"\bset {clock}_period (\d+)", handle.read())
    if len(found) != 1:
        raise ChainError(f"{path} sets {clock}_period {len(found)} times, expected once")
    return int(found[0]) / 1000.0


# The chain records hold the router's names, in which a bracket that belongs to the
# name is escaped; the netlist gives the same names unescaped.
def read_records(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "clock"]:
            raise ChainError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0].isdigit() or not fields[1].isdigit():
                raise ChainError(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise ChainError(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append((fields[2].replace("\\", ""), fields[3]))
    return chains


def masters(netlist, top):
    modules = read_verilog(netlist)
    if top not in modules:
        raise ChainError(f"{netlist} holds no module {top}")
    return {name: cell for cell, name, _pins, _line in modules[top].instances}


# One chain of one partition: its flops and lockup latches in shift order. The stitch
# puts latch scan_lockup_C_P ahead of flop P and scan_lockup_C_end after the last flop.
def partition_chain(chain, flops, cells, prefix):
    items = []
    for position, (name, clock) in enumerate(flops):
        master = cells.get(name)
        if master is None or not master.startswith("SDFH"):
            raise ChainError(f"chain {chain} position {position}: {prefix}{name} is no scan flop in the netlist ({master})")
        latch = f"scan_lockup_{chain}_{position}"
        if latch in cells:
            if position == 0 or flops[position - 1][1] == clock:
                raise ChainError(f"lockup latch {prefix}{latch} stands where the chain keeps its clock")
            items.append(("lockup", prefix + latch, cells[latch], flops[position - 1][1]))
        elif position and flops[position - 1][1] != clock:
            raise ChainError(f"chain {chain} changes clock at position {position} without a lockup latch")
        items.append(("flop", prefix + name, master, clock))
    latch = f"scan_lockup_{chain}_end"
    if latch not in cells:
        raise ChainError(f"chain {chain} has no lockup latch {prefix}{latch}")
    items.append(("lockup", prefix + latch, cells[latch], flops[-1][1]))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        tile_base = int(setting("flow/ldr_tile.tcl", "scan_port_base"))
        tile_count = int(setting("flow/ldr_tile.tcl", "scan_chains"))
        top_base = int(setting("flow/ldr_top.tcl", "scan_port_base"))
        top_count = int(setting("flow/ldr_top.tcl", "scan_chains"))
        shift_ns = period_ns("constraints/ldr_top.shift.sdc", "clk")
        shift_hclk_ns = period_ns("constraints/ldr_top.shift.sdc", "hclk")
        capture_ns = period_ns("constraints/ldr_top.sdc", "clk")
        capture_hclk_ns = period_ns("constraints/ldr_top.sdc", "hclk")
        scancfg = [row for row in tap(args.interface) if row[0] == "SCANCFG"]
        tile_chains = read_records(args.tile_chains)
        top_chains = read_records(args.top_chains)
        tile_cells = masters(args.tile_netlist, "ldr_tile")
        top_cells = masters(args.top_netlist, "ldr_top")
    except (ChainError, MapError, ParseError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    try:
        if sorted(tile_chains) != list(range(tile_count)) or sorted(top_chains) != list(range(top_count)):
            raise ChainError(f"chain records hold tile chains {sorted(tile_chains)} and top chains {sorted(top_chains)}")
        if shift_ns != shift_hclk_ns:
            raise ChainError("clk and hclk have different shift periods")
        if not scancfg or scancfg[0][3] != "0":
            raise ChainError("the interface document gives no SCANCFG bypass bit 0")
        tiles = {}
        for name, master in top_cells.items():
            if master == "ldr_tile":
                port = re.fullmatch(r"gen_port\[(\d+)\]\.u_tile", name)
                if not port:
                    raise ChainError(f"tile instance {name} has no port number")
                tiles[int(port.group(1))] = name
        if sorted(tiles) != list(range(len(tiles))) or not tiles:
            raise ChainError(f"tile instances for ports {sorted(tiles)}")

        # CHAINS IN PORT ORDER
        chains = []
        for port, instance in sorted(tiles.items()):
            for chain in range(tile_count):
                index = port * tile_count + tile_base + chain
                items = partition_chain(chain, tile_chains[chain], tile_cells, instance + SEPARATOR)
                chains.append((index, instance, items))
        for chain in range(top_count):
            chains.append((top_base + chain, "ldr_top", partition_chain(chain, top_chains[chain], top_cells, "")))
        indices = [index for index, _, _ in chains]
        if indices != list(range(len(chains))):
            raise ChainError(f"scan ports {indices} are not 0 to {len(chains) - 1}")
    except ChainError as error:
        print(f"scan_chains: {error}")
        return 1

    longest = max(sum(kind == "flop" for kind, *_ in items) for _, _, items in chains)
    scancfg_length = scancfg[0][2]
    lines = [
        "# Scan chains of ldr_top, written by scripts/scan_chains.py from the chain records of ldr_tile and ldr_top",
        "# and their routed netlists. The format is described in the integration notes, section Scan-chain file.",
        "format ldr_scan_chains 1",
        "design ldr_top",
        f"hierarchy_separator {SEPARATOR}",
        f"chains {len(chains)}",
        f"longest {longest}",
        "",
        "# TEST SET-UP",
        "tap reset trst_n 0 tap_tms 1",
        f"tap instruction SCANCFG {scancfg[0][1]}",
        f"tap data SCANCFG length {scancfg_length} bypass_bit 0",
        "tap state run_test_idle trst_n 1",
        "hold test_mode 1",
        f"mode shift scan_en 1 clk_period_ns {shift_ns:.3f} hclk_period_ns {shift_hclk_ns:.3f} shift_clock clk,hclk edge rise",
        f"mode capture scan_en 0 clk_period_ns {capture_ns:.3f} hclk_period_ns {capture_hclk_ns:.3f} edge rise",
        "",
    ]
    for index, partition, items in chains:
        flops = [item for item in items if item[0] == "flop"]
        clocks = []
        for item in flops:
            if item[3] not in clocks:
                clocks.append(item[3])
        lockups = len(items) - len(flops)
        lines.append(f"chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] length {len(flops)} "
                     f"clocks {','.join(clocks)} lockups {lockups} partition {partition} "
                     f"out_inversion {len(flops) % 2}")
        position = 0
        for kind, name, master, clock in items:
            if kind == "flop":
                lines.append(f"cell {index} {position} {name} {master} {clock} rise {position % 2}")
                position += 1
            else:
                lines.append(f"lockup {index} {position} {name} {master} {clock} low")
        lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    cells = sum(len(items) for _, _, items in chains)
    print(f"scan_chains: {len(chains)} chains, {cells} cells, longest {longest} flops, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
