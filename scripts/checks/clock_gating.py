#!/usr/bin/env python3
"""Share of flops behind a clock gate, over both levels, every tile instance counted."""
import argparse
import collections
import os
import re
import sys

from netlist import fail, read_liberty, read_netlist, top_module

LIMIT_PCT = 92.0


def drivers(module, classes):
    table = {}
    for cell, name, pins in module.instances:
        if cell == "assign":
            table[pins["Y"]] = (cell, name, pins)
            continue
        cell_class = classes.get(cell)
        if cell_class is None:
            continue
        for pin in cell_class.outputs:
            net = pins.get(pin)
            if isinstance(net, str):
                table[net] = (cell, name, pins)
    return table


def clock_source(net, module, table, classes):
    """Walks back through buffers and inverters to a gate, a port or other logic."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in table:
            if net in module.inputs:
                return "port", net
            return "undriven", net
        cell, name, pins = table[net]
        if cell == "assign":
            net = pins["A"]
            continue
        cell_class = classes[cell]
        if cell_class.kind == "gate":
            return "gate", name
        if cell_class.kind in ("buffer", "inverter"):
            net = pins.get(cell_class.inputs[0])
            if not isinstance(net, str):
                return "logic", name
            continue
        return "logic", name
    return "loop", net


def flop_sources(module, classes):
    table = drivers(module, classes)
    sources = collections.Counter()
    examples = {}
    for cell, name, pins in module.instances:
        cell_class = classes.get(cell)
        if cell_class is None or cell_class.kind != "flop":
            continue
        if cell_class.clock_pin is None or not isinstance(pins.get(cell_class.clock_pin), str):
            fail(f"flop {name} ({cell}) has no single clock net")
        kind, origin = clock_source(pins[cell_class.clock_pin], module, table, classes)
        key = kind if kind != "port" else f"port {origin}"
        sources[key] += 1
        examples.setdefault(key, name)
    return sources, examples, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    classes = read_liberty(args.platform)

    tile = top_module(read_netlist(args.tile), "msd_tile", args.tile)
    top = top_module(read_netlist(args.top), "msd_top", args.top)

    tile_sources, tile_examples, _ = flop_sources(tile, classes)
    tile_flops = sum(tile_sources.values())
    if tile_flops == 0:
        fail("no flops found in the tile netlist")
    tile_gated = tile_sources["gate"]
    tile_from_clk = tile_sources["port clk"]
    other = {key: n for key, n in tile_sources.items() if key not in ("gate", "port clk")}
    print(f"tile: {tile_flops} flops, {tile_gated} behind unit gates, {tile_from_clk} on the clk pin, other {other}")
    for key, name in tile_examples.items():
        if key not in ("gate", "port clk"):
            print(f"  for example {name} ({key})")

    top_sources, top_examples, table = flop_sources(top, classes)
    top_flops = sum(top_sources.values())
    print(f"top: {top_flops} flops, {top_sources['gate']} behind gates, "
          f"other {dict((k, n) for k, n in top_sources.items() if k != 'gate')}")

    # A tile whose clk pin comes from a gate in the top has every flop gated
    copies = 0
    gated = top_sources["gate"]
    flops = top_flops
    tiles = [(name, pins) for cell, name, pins in top.instances if cell == "msd_tile"]
    tiles.sort(key=lambda tile: int(re.sub(r"\D", "", tile[0]) or 0))
    for name, pins in tiles:
        copies += 1
        clock = pins.get("clk")
        if not isinstance(clock, str):
            fail(f"tile {name} has no single clk net")
        kind, origin = clock_source(clock, top, table, classes)
        tile_gated_here = tile_flops if kind == "gate" else tile_gated
        print(f"  {name}: clk from {kind} {origin}, {tile_gated_here} of {tile_flops} flops gated")
        gated += tile_gated_here
        flops += tile_flops
    if copies == 0:
        fail(f"{args.top} instantiates no msd_tile")

    share = 100.0 * gated / flops
    print(f"both levels: {flops} flops, {gated} behind a clock gate")
    print(f"FIGURE gated_flop_share_pct {share:.2f}")
    print(f"FIGURE gated_flop_share_tile_alone_pct {100.0 * tile_gated / tile_flops:.2f}")
    if share < LIMIT_PCT:
        print(f"FAIL {share:.2f}% of flops behind clock gates, under {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS {share:.2f}% of flops behind clock gates, at least {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
