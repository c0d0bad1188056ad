#!/usr/bin/env python3
"""Idle and partial-load power against full load, and the idle tiles' lane registers."""
import argparse
import collections
import sys

from netlist import fail
from saif_activity import read_saif, toggles, under

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 50.0
BUSY_TILES = 4
TILES = 12


def read_results(path):
    power = {}
    try:
        handle = open(path)
    except OSError:
        fail(f"power results {path} are missing")
    with handle:
        for line in handle:
            label, value = line.split()
            power[label] = float(value)
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partial-saif", required=True)
    parser.add_argument("--windows", required=True)
    args = parser.parse_args()

    windows = {}
    with open(args.windows) as handle:
        for line in handle:
            run, start, end = line.split()
            windows[run] = float(end) - float(start)
    power = {**read_results(args.tile), **read_results(args.top)}
    totals = collections.OrderedDict()
    print(f"{'run':10s} {'top mW':>9s} {'tiles mW':>9s} {'total mW':>9s}  tile mW by index")
    for run in ("idle", "partial", "workload"):
        tiles = [power.get(f"{run}:u_tile_{index}") for index in range(TILES)]
        top = power.get(f"{run}:top")
        if top is None or None in tiles:
            fail(f"power of the {run} run is missing for a level")
        totals[run] = top + sum(tiles)
        print(f"{run:10s} {1e3 * top:9.3f} {1e3 * sum(tiles):9.3f} {1e3 * totals[run]:9.3f}  "
              + " ".join(f"{1e3 * value:.3f}" for value in tiles))
    if totals["workload"] <= 0:
        fail("full-load power is not positive")

    failures = 0
    idle = 100.0 * totals["idle"] / totals["workload"]
    partial = 100.0 * totals["partial"] / totals["workload"]
    print(f"FIGURE power_idle_pct {idle:.1f}")
    print(f"FIGURE power_partial_pct {partial:.1f}")
    if idle > IDLE_LIMIT_PCT:
        print(f"FAIL idle power is {idle:.1f}% of full load, over {IDLE_LIMIT_PCT:.0f}%")
        failures += 1
    if partial > PARTIAL_LIMIT_PCT:
        print(f"FAIL partial-load power is {partial:.1f}% of full load, over {PARTIAL_LIMIT_PCT:.0f}%")
        failures += 1

    # Lane registers of the tiles that the partial run leaves idle
    bits = read_saif(args.partial_saif)
    window = windows["partial"]
    moving_total = 0
    for index in range(BUSY_TILES, TILES):
        tile = under(bits, f"msd_tb.dut.u_tile_{index}")
        commands = toggles(tile.get("cmd_valid", (0, 1)), window, 1.0)
        lanes = {key: value for key, value in tile.items() if key.startswith("u_patch.lane_")}
        if not lanes:
            fail(f"no lane registers of u_tile_{index} in {args.partial_saif}")
        moving = [key for key, value in lanes.items() if toggles(value, window, 1.0) > 0]
        moving_total += len(moving)
        print(f"u_tile_{index}: cmd_valid toggles {commands}, {len(moving)} of {len(lanes)} lane register bits toggle")
        if commands:
            print(f"FAIL u_tile_{index} takes commands in the partial run, where at most {BUSY_TILES} tiles are busy")
            failures += 1
        if moving:
            print(f"FAIL u_tile_{index} lane registers toggle in the partial run, for example {moving[0]}")
            failures += 1
    print(f"FIGURE idle_tile_lane_toggling_bits {moving_total}")

    if failures:
        return 1
    print("PASS idle and partial-load power and idle tiles' lane registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
