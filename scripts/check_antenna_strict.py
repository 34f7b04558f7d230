#!/usr/bin/env python3
"""Antenna markers of the strict reading of the kit's deck"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="marker database written by klayout")
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--points", help="also write each flagged gate shape's centre, for the diode ECO")
args = parser.parse_args()

# Read the marker database
try:
    text = open(args.report).read()
except OSError as error:
    print(f"FAIL antenna_strict: cannot read {args.report}: {error}")
    sys.exit(1)
if "<report-database>" not in text or "</report-database>" not in text:
    print(f"FAIL antenna_strict: {args.report} is not a complete marker database")
    sys.exit(1)

# Check that every rule ran
rules = set(re.findall(r"<name>'?(Ant\.[^<']*)'?</name>", text))
expected = {"Ant.a", "Ant.i"} | {f"Ant.b_{layer}" for layer in
                                ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")}
if expected - rules:
    print("FAIL antenna_strict: rules missing from the report: " + " ".join(sorted(expected - rules)))
    sys.exit(1)

# Collect each marker's worst ratio
markers = []
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    rule = re.search(r"<category>'?([^<']*)'?</category>", item)
    gate = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
    sums = [float(value) for value in re.findall(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", item)]
    if not rule or not gate or not sums:
        print("FAIL antenna_strict: a marker without rule, gate or ratio: " + " ".join(item.split())[:200])
        sys.exit(1)
    points = [tuple(float(c) for c in p.split(",")) for p in gate.group(1).split(";")]
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    markers.append((rule.group(1), x, y, max(sums)))

# Report each gate shape once
gates = {}
for rule, x, y, ratio in markers:
    key = (round(x, 1), round(y, 1))
    if key not in gates or ratio > gates[key][1]:
        gates[key] = (rule, ratio)
for (x, y), (rule, ratio) in sorted(gates.items()):
    print(f"FAIL antenna_strict gate shape at ({x:.1f}, {y:.1f}) um: cumulative ratio {ratio:.1f} "
          f"against {args.limit:.0f} ({rule})")


# Write the gate shapes for the ECO
if args.points:
    with open(args.points, "w") as out:
        for (x, y), (rule, ratio) in sorted(gates.items()):
            out.write(f"{x:.3f} {y:.3f} {ratio:.2f} {rule}\n")

print(f"antenna_strict: {len(markers)} markers on {len(gates)} gate shapes, {len(rules)} rules run")
if markers:
    sys.exit(1)
print("antenna_strict: PASS")
