#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--top", default="ldr_top")
    parser.add_argument("--block", action="append", default=[], help="NAME=COUNT, a hardened block with its layout")
    parser.add_argument("--abstract", action="append", default=[], help="NAME=COUNT, a macro that the integrator merges")
    args = parser.parse_args()
    misses = []

    with open(args.lef) as handle:
        size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read(), re.M)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"handoff_gds_check: {error}")
        print("FAIL")
        return 1
    if not size:
        misses.append(f"{args.lef} gives no SIZE")

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        misses.append(f"top cells {tops}, expected {args.top}")
        top = layout.cell(args.top)
    else:
        top = layout.top_cell()
    if top is None:
        print("\n".join(f"MISS {miss}" for miss in misses))
        print("FAIL")
        return 1
    box = top.dbbox()
    print(f"top {top.name}: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if size:
        width, height = float(size.group(1)), float(size.group(2))
        if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
            misses.append(f"layout reaches beyond the abstract's outline {width} x {height} um")

    # PLACED MACROS
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed.setdefault(name, []).append(instance)
    for kind, entries in (("block", args.block), ("abstract", args.abstract)):
        for entry in entries:
            name, _, count = entry.partition("=")
            cell = layout.cell(name)
            instances = placed.get(name, [])
            if cell is None:
                misses.append(f"no cell {name}")
                continue
            if len(instances) != int(count):
                misses.append(f"{name} placed {len(instances)} times, expected {count}")
            by_layer = {}
            for index in layout.layer_indexes():
                shapes = cell.begin_shapes_rec(index)
                number = 0
                while not shapes.at_end():
                    number += 1
                    shapes.next()
                if number:
                    by_layer[str(layout.get_info(index))] = number
            total = sum(by_layer.values())
            places = ", ".join(f"{instance.dcplx_trans}" for instance in instances)
            if kind == "block":
                print(f"{name}: {len(instances)} placed, {total} shapes on {len(by_layer)} layers, "
                      f"{len(list(cell.each_child_cell()))} child cells")
                if not total:
                    misses.append(f"block {name} has no layout")
            else:
                content = f"{total} shapes on layers {sorted(by_layer)}" if total else "no shapes"
                print(f"{name}: {len(instances)} placed ({places}), holds {content}")

    # Every other cell must hold layout of its own.
    merged = {entry.partition("=")[0] for entry in args.abstract}
    empty = []
    for cell in layout.each_cell():
        if cell.name in merged or cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            empty.append(cell.name)
    print(f"cells: {layout.cells()}, empty other than the merged macros: {len(empty)}")
    if empty:
        misses.append(f"empty cells {', '.join(sorted(empty)[:10])}")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
