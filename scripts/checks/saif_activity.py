#!/usr/bin/env python3
"""Turns a SAIF of the RTL testbench into register, gate and port activity for one netlist."""
import argparse
import re
import sys

from netlist import fail, read_liberty, read_netlist


def read_saif(path):
    """High time (ps) and toggle count of every bit, by dotted name, and the file's duration."""
    stack = []
    bits = {}
    instance = re.compile(r"^\s*\(INSTANCE\s+(\S+)")
    net = re.compile(r"^\s*\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)")
    depth = 0
    duration = None
    try:
        handle = open(path)
    except OSError:
        fail(f"SAIF {path} is missing")
    with handle:
        for line in handle:
            match = instance.match(line)
            if match:
                stack.append((match.group(1), depth))
                depth += line.count("(") - line.count(")")
                continue
            match = net.match(line)
            if match:
                name = ".".join(name for name, _ in stack) + "." + match.group(1).replace("\\", "")
                bits[name] = (int(match.group(2)), int(match.group(3)))
                continue
            if line.lstrip().startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if duration is None:
        fail(f"SAIF {path} has no DURATION, so the run did not close it")
    return bits


def under(bits, scope):
    prefix = scope + "."
    return {key[len(prefix):]: value for key, value in bits.items() if key.startswith(prefix)}


def toggles(value, window_ns, period_ns):
    """Toggles in the window. The dump counts a bit that starts at 1 as one toggle."""
    high, count = value
    if count == 1 and high >= 1000.0 * (window_ns - period_ns):
        return 0
    return count


def annotate_level(bits, scope, out, module, classes, window_ns, period_ns):
    lines = []
    counts = {"flops": 0, "flops annotated": 0, "gates": 0, "gates annotated": 0,
              "ports": 0, "ports annotated": 0, "macro pins annotated": 0}
    missing = []

    def line(command, target, key, inverted=False):
        high, _ = bits[key]
        density = toggles(bits[key], window_ns, period_ns) / window_ns
        duty = min(max(high / (1000.0 * window_ns), 0.0), 1.0)
        if inverted:
            duty = 1.0 - duty
        lines.append(f"{command} {{{target}}} {density:.6g} {duty:.6g}")

    def annotate(kind, command, target, key, inverted=False):
        counts[kind] += 1
        if key not in bits:
            missing.append(key)
            return
        counts[kind + " annotated"] += 1
        line(command, target, key, inverted)

    for cell, name, pins in module.instances:
        if cell == "assign":
            continue
        cell_class = classes.get(cell)
        if cell_class is None:
            # Macro outputs (SRAM read data, tile outputs) drive standard cells
            for pin, nets in pins.items():
                width = len(nets) if isinstance(nets, list) else 1
                for index in range(width):
                    bit = f"[{width - 1 - index}]" if width > 1 else ""
                    if f"{name}.{pin}{bit}" in bits:
                        line("pin_activity", f"{name}/{pin}{bit}", f"{name}.{pin}{bit}")
                        counts["macro pins annotated"] += 1
        elif cell_class.kind == "flop":
            base = name.split("$")[0]
            for pin in cell_class.outputs:
                annotate("flops", "pin_activity", f"{name}/{pin}", base, inverted=pin.endswith("N"))
        elif cell_class.kind == "gate":
            annotate("gates", "pin_activity", f"{name}/GCLK", f"{name}.GCLK")

    for port in sorted(module.inputs):
        bounds = module.widths.get(port)
        if bounds is None:
            annotate("ports", "port_activity", port, port)
        else:
            for index in range(min(bounds), max(bounds) + 1):
                annotate("ports", "port_activity", f"{port}[{index}]", f"{port}[{index}]")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{scope}: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
    for key in missing[:5]:
        print(f"  not in the SAIF: {key}")
    if counts["flops annotated"] < 0.95 * counts["flops"] or counts["ports annotated"] < counts["ports"]:
        fail(f"{scope}: fewer than 95% of the flops, or not every input port, found in the SAIF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--map", required=True, action="append",
                        help="SCOPE=FILE, the level's instance in the bench and the activity file to write")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    classes = read_liberty(args.platform)
    modules = read_netlist(args.netlist)
    if args.module not in modules:
        fail(f"{args.netlist} holds no module {args.module}")
    bits = read_saif(args.saif)
    for pair in args.map:
        scope, out = pair.split("=", 1)
        level_bits = under(bits, scope)
        if not level_bits:
            fail(f"SAIF {args.saif} has nothing under {scope}")
        annotate_level(level_bits, scope, out, modules[args.module], classes, args.window_ns, args.period_ns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
