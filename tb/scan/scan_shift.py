#!/usr/bin/env python3
"""Scan shift simulation of a tile netlist through every chain."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"length": int(words[3]), "inverting": int(words[5]), "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {index}: {len(chain['flops'])} flops listed for length {chain['length']}")
    return chains


def cut_chain(netlist, flop, copy):
    # Tie the scan input of one flop low, which breaks its chain there
    text = open(netlist).read()
    name = re.escape(flop)
    match = re.search(r"\s(\\" + name + r"|" + name + r")\s+\(", text)
    if not match:
        sys.exit(f"flop {flop} not found in {netlist}")
    start = match.start()
    end = text.find(");", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        sys.exit(f"flop {flop} has no single SI connection")
    with open(copy, "w") as handle:
        handle.write(text[:start] + cut + text[end:])


def cell_models(out):
    # Behavioural models from the kit's Liberty. Yosys leaves out the clock
    # gate, whose model is our own.
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    reads = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "SLVT", "RVT"):
            names = [name for name in sorted(os.listdir(library))
                     if name.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_nldm")]
            reads += [f"read_liberty -ignore_miss_func {os.path.join(library, name)}" for name in names]
    models = os.path.join(out, "cells.v")
    script = "; ".join(reads + [f"write_verilog -noattr {models}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--cut", type=int, help="cut this chain in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    if len(chains) != 4:
        sys.exit(f"{len(chains)} chains recorded, the tile has 4")

    netlist = args.netlist
    scan_flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", open(netlist).read(), re.M))
    recorded = sum(chain["length"] for chain in chains)
    if scan_flops != recorded:
        sys.exit(f"{scan_flops} scan flops in {netlist}, {recorded} in the chains")
    if args.cut is not None:
        flops = chains[args.cut]["flops"]
        netlist = os.path.join(args.out, "netlist_cut.v")
        cut_chain(args.netlist, flops[len(flops) // 2], netlist)
        print(f"chain {args.cut} cut at {flops[len(flops) // 2]}")

    models = cell_models(args.out)
    image = os.path.join(args.out, "scan.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "msd_tile_scan_tb",
                    os.path.join(HERE, "msd_tile_scan_tb.sv"), models,
                    os.path.join(PROJECT, "tb/cells/ICGx1_ASAP7_75t_R.sv"), netlist], check=True)
    plusargs = [f"+seed={args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+inverting{index}={chain['inverting']}"]
    result = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True)
    with open(os.path.join(args.out, "scan.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout, end="")
    return 0 if "SCAN SHIFT PASS" in result.stdout and result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
