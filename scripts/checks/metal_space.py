#!/usr/bin/env python3
"""M2 and M3 gaps under 18 nm, and wire ends under 31 nm, in a GDS, over the whole die.

Runs scripts/checks/metal_space.drc in KLayout on the GDS and reads its
report: M2.S.1 and M3.S.1 (any two edges under 18 nm apart), M2.S.4-5 and
M3.S.4-5 (two facing edges of 24 nm or less under 31 nm apart). Prints PASS
when the deck ran to its end, both layers hold shapes and no marker was
found; otherwise FAIL with the count of each rule and the first places (the
middle of each marker, in um, with the gap in nm). A missing GDS,
a KLayout error, a missing or unreadable report, or a layer with no shapes is
a FAIL, never a pass.

    metal_space.py --gds 6_final.gds --top msd_top --out DIR [--threads N]
"""
import argparse
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_space.drc")
RULES = ("M2.S.1", "M3.S.1", "M2.S.4-5", "M3.S.4-5")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def fail(msg):
    print(f"FAIL metal space: {msg}")
    sys.exit(1)


def seg_point(px, py, ax, ay, bx, by):
    dx, dy = bx - ax, by - ay
    length2 = dx * dx + dy * dy
    t = 0.0 if length2 == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length2))
    return math.hypot(px - (ax + t * dx), py - (ay + t * dy))


def gap_um(e1, e2):
    """Shortest distance between two segments that do not cross."""
    return min(seg_point(*e1[0:2], *e2), seg_point(*e1[2:4], *e2),
               seg_point(*e2[0:2], *e1), seg_point(*e2[2:4], *e1))


def markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as err:
        fail(f"the report {report} cannot be read ({err})")
    found = {rule: [] for rule in RULES}
    categories = [c.findtext("name") for c in root.iter("category")]
    for rule in RULES:
        if rule not in categories:
            fail(f"the report has no category {rule}")
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in found:
            fail(f"the report has an item of an unknown category '{rule}'")
        values = [v.text or "" for v in item.iter("value")]
        if len(values) != 1 or not values[0].startswith("edge-pair:"):
            fail(f"an item of {rule} is not one edge pair: {values}")
        numbers = [float(n) for n in re.findall(NUMBER, values[0][len("edge-pair:"):])]
        if len(numbers) != 8:
            fail(f"an edge pair of {rule} does not read as two edges: {values[0]}")
        e1, e2 = numbers[0:4], numbers[4:8]
        x = sum(numbers[0::2]) / 4
        y = sum(numbers[1::2]) / 4
        found[rule].append((x, y, gap_um(e1, e2) * 1000))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--places", type=int, default=20, help="places printed per rule")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "metal_space.lyrdb")
    counts = os.path.join(args.out, "metal_space_counts.txt")
    log = os.path.join(args.out, "metal_space.log")
    for stale in (report, counts):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"top_cell={args.top}", "-rd", f"report={report}",
               "-rd", f"counts={counts}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        except OSError as err:
            fail(f"KLayout cannot run ({err})")
    if status != 0:
        fail(f"KLayout ended with status {status}, see {log}")
    try:
        lines = open(counts).read().split("\n")
    except OSError:
        fail(f"the deck wrote no shape counts ({counts}), see {log}")
    if "done" not in lines:
        fail(f"the deck did not reach its end, see {log}")
    shapes = {}
    for line in lines:
        m = re.fullmatch(r"(M[23]) shapes (\d+)", line)
        if m:
            shapes[m.group(1)] = int(m.group(2))
    for layer in ("M2", "M3"):
        if shapes.get(layer, 0) == 0:
            fail(f"{args.top} has no {layer} shapes (20/0, 30/0) in {args.gds}")

    found = markers(report)
    total = sum(len(v) for v in found.values())
    summary = ", ".join(f"{rule} {len(found[rule])}" for rule in RULES)
    extent = f"{args.top}, whole die, {shapes['M2']} M2 and {shapes['M3']} M3 shapes (hierarchical)"
    if total == 0:
        print(f"PASS metal space: no M2 or M3 gap under 18 nm and no wire ends under 31 nm ({extent})")
        return
    print(f"FAIL metal space: {total} markers: {summary} ({extent})")
    for rule in RULES:
        places = sorted(found[rule], key=lambda p: (p[0], p[1]))
        for x, y, gap in places[:args.places]:
            print(f"  {rule} at ({x:.3f}, {y:.3f}) um, {gap:.1f} nm")
        if len(places) > args.places:
            print(f"  {rule}: {len(places) - args.places} more in {report}")
    sys.exit(1)


if __name__ == "__main__":
    main()
