#!/usr/bin/env python3
"""Scan shift simulation of a top netlist and its tiles' netlists through every chain."""
import argparse
import os
import re
import subprocess
import sys

from scan_shift import HERE, PROJECT, cell_models, cut_chain, read_chains

CHAINS = 8


def read_top_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"length": int(words[3]), "inverting": int(words[5]), "flops": [], "tiles": []})
            elif words[0] == "flop":
                chains[-1]["flops"].append(words[1].replace("\\", ""))
            elif words[0] == "tile":
                chains[-1]["tiles"].append((words[1], int(words[2]), int(words[4]), int(words[6])))
            elif words[0] != "lockup":
                sys.exit(f"unknown line in {path}: {line.strip()}")
    return chains


def check_record(chains, tile_chains):
    # Every chain's header must follow from its elements, and every tile
    # chain must be taken exactly once, as the tile records it
    taken = {}
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        parity = len(chain["flops"]) % 2
        for tile, tile_chain, tile_length, tile_parity in chain["tiles"]:
            recorded = tile_chains[tile_chain]
            if (tile_length, tile_parity) != (recorded["length"], recorded["inverting"]):
                sys.exit(f"chain {index}: {tile} chain {tile_chain} differs from the tile's record")
            if (tile, tile_chain) in taken:
                sys.exit(f"{tile} chain {tile_chain} is in chains {taken[(tile, tile_chain)]} and {index}")
            taken[(tile, tile_chain)] = index
            length += tile_length
            parity ^= tile_parity
        if (length, parity) != (chain["length"], chain["inverting"]):
            sys.exit(f"chain {index}: elements give length {length} parity {parity}, "
                     f"header says {chain['length']} and {chain['inverting']}")
    return taken


def without_physical(text):
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    # OpenROAD may give a buffer the name of a wire (clk_pad*), which
    # Verilog's one name space forbids and Verilator refuses: such an
    # instance is renamed in the copy. Nets keep their names.
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    return re.sub(r"^(\s*\w+\s+)(\S+)(\s*\()",
                  lambda m: m.group(1) + (m.group(2) + "_inst" if m.group(2) in wires else m.group(2)) + m.group(3),
                  text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("tile_netlist")
    parser.add_argument("tile_chains")
    parser.add_argument("out")
    parser.add_argument("--cut", type=int, help="cut this chain in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    tile_chains = read_chains(args.tile_chains)
    chains = read_top_chains(args.chains)
    if len(chains) != CHAINS:
        sys.exit(f"{len(chains)} chains recorded, the top has {CHAINS}")
    taken = check_record(chains, tile_chains)

    text = open(args.netlist).read()
    scan_flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", text, re.M))
    recorded = sum(len(chain["flops"]) for chain in chains)
    if scan_flops != recorded:
        sys.exit(f"{scan_flops} scan flops in {args.netlist}, {recorded} in the chains")
    tiles = re.findall(r"^\s*msd_tile\s+\\?(\S+)\s", text, re.M)
    if len(taken) != len(tiles) * len(tile_chains):
        sys.exit(f"{len(taken)} tile chains in the record, {len(tiles)} tiles of {len(tile_chains)} in {args.netlist}")
    tile_text = open(args.tile_netlist).read()
    tile_flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", tile_text, re.M))
    if tile_flops != sum(chain["length"] for chain in tile_chains):
        sys.exit(f"{tile_flops} scan flops in {args.tile_netlist}, {sum(chain['length'] for chain in tile_chains)} in its chains")
    print(f"{scan_flops} top scan flops, {len(tiles)} tiles of {len(tile_chains)} chains and {tile_flops} scan flops")

    # Taps and fill have no ports and no model
    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(without_physical(text))
    if args.cut is not None:
        flops = chains[args.cut]["flops"]
        cut = os.path.join(args.out, "netlist_cut.v")
        cut_chain(netlist, flops[len(flops) // 2], cut)
        netlist = cut
        print(f"chain {args.cut} cut at {flops[len(flops) // 2]}")

    # Verilator, because Icarus would take hours for two chain lengths here.
    # With scan_en held high it keeps only the shift paths.
    models = cell_models(args.out)
    tile = os.path.join(args.out, "msd_tile.v")
    with open(tile, "w") as handle:
        handle.write(without_physical(tile_text))
    build = os.path.join(args.out, "obj")
    sources = [os.path.join(HERE, "msd_top_scan_tb.sv"), models, tile,
               os.path.join(PROJECT, "tb/cells/ICGx1_ASAP7_75t_R.sv"),
               os.path.join(PROJECT, "tb/fakeram_256x128.sv"), netlist]
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "msd_top_scan_tb", "--Mdir", build, "-CFLAGS", "-O1", "-o", "scan"] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    plusargs = [f"+seed={args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+inverting{index}={chain['inverting']}"]
    result = subprocess.run([os.path.join(build, "scan")] + plusargs, capture_output=True, text=True)
    with open(os.path.join(args.out, "scan.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout, end="")
    return 0 if "SCAN SHIFT PASS" in result.stdout and result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
