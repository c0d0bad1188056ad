#!/usr/bin/env python3
"""SLVT share of the standard cells over both levels, every tile instance counted."""
import argparse
import collections
import sys

from netlist import fail, physical_only, read_netlist, top_module

LIMIT_PCT = 35.0
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return None


def count(module):
    counts = collections.Counter()
    for cell, _, _ in module.instances:
        if cell == "assign" or physical_only(cell):
            continue
        kind = flavour(cell)
        counts[kind or cell] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    tile = count(top_module(read_netlist(args.tile), "msd_tile", args.tile))
    top_counts = count(top_module(read_netlist(args.top), "msd_top", args.top))
    copies = top_counts.pop("msd_tile", 0)
    if copies == 0:
        fail(f"{args.top} instantiates no msd_tile")

    # Macros other than the tile (the SRAMs) are not standard cells
    macros = {cell: n for cell, n in top_counts.items() if cell not in FLAVOURS.values()}
    unknown = {cell: n for cell, n in tile.items() if cell not in FLAVOURS.values()}
    if unknown:
        fail(f"tile netlist has cells of no known threshold flavour: {unknown}")
    for cell in macros:
        del top_counts[cell]

    total = collections.Counter()
    for name in FLAVOURS.values():
        total[name] = tile[name] * copies + top_counts[name]
    cells = sum(total.values())
    if cells == 0:
        fail("no standard cells counted")
    share = 100.0 * total["SLVT"] / cells
    print(f"tile: {sum(tile.values())} cells, SLVT {tile['SLVT']} LVT {tile['LVT']} RVT {tile['RVT']}")
    print(f"top: {sum(top_counts.values())} cells, SLVT {top_counts['SLVT']} LVT {top_counts['LVT']} "
          f"RVT {top_counts['RVT']}, {copies} tiles, macros {macros}")
    print(f"both levels: {cells} cells, {total['SLVT']} SLVT")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% is at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
