#!/usr/bin/env python3
"""Grade period of design.json"""
import json
import re
import sys

# Read the grade's period
grade_sdc, design = sys.argv[1], sys.argv[2]
match = re.search(r"^set hlr_grade_period\s+([0-9.]+)\s*$", open(grade_sdc).read(), re.M)
if not match:
    sys.exit(f"design_json: no hlr_grade_period in {grade_sdc}")
period = float(match.group(1))

# Set the clk entry
data = json.load(open(design))
clocks = [clock for clock in data["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design_json: {design} has {len(clocks)} clk entries")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

# Write it back in the committed layout
with open(design, "w") as out:
    out.write(json.dumps(data, indent=2) + "\n")
print(f"design_json: clk at {period} ns in {design}")
