#!/usr/bin/env python3
"""Cell count of a synthesized netlist"""
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")


def lef_areas(path):
    areas, name = {}, None
    with open(path) as f:
        for line in f:
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if m and name:
                areas[name] = float(m.group(1)) * float(m.group(2))
    return areas


def main():
    netlist = sys.argv[-1]
    areas = lef_areas(os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"))
    count = collections.Counter()
    inst_re = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as f:
        for line in f:
            m = inst_re.match(line)
            if m:
                count[m.group(1)] += 1
    std = {k: v for k, v in count.items() if k.startswith("sg13g2_")}
    macros = {k: v for k, v in count.items() if k.startswith("RM_")}
    missing = [k for k in std if k not in areas]
    if missing:
        print(f"synth_count: no area for {missing}", file=sys.stderr)
        return 1
    bufs = {k: v for k, v in std.items() if re.match(r"sg13g2_buf_\d+$", k)}
    flops = {k: v for k, v in std.items() if re.match(r"sg13g2_s?df", k)}
    ties = {k: v for k, v in std.items() if k in ("sg13g2_tiehi", "sg13g2_tielo")}
    area = sum(areas[k] * v for k, v in std.items())
    buf_area = sum(areas[k] * v for k, v in bufs.items())
    print(f"netlist = {netlist}")
    print(f"cells = {sum(std.values())}")
    print(f"cells_without_buffers = {sum(std.values()) - sum(bufs.values())}")
    print(f"cells_without_buffers_and_ties = {sum(std.values()) - sum(bufs.values()) - sum(ties.values())}")
    print(f"buffers = {sum(bufs.values())}")
    print(f"flops = {sum(flops.values())}")
    print(f"clock_gates = {count.get('sg13g2_slgcp_1', 0) + count.get('sg13g2_lgcp_1', 0)}")
    print(f"macros = {sum(macros.values())} ({', '.join(f'{v} {k}' for k, v in sorted(macros.items()))})")
    print(f"cell_area_um2 = {area:.0f}")
    print(f"cell_area_without_buffers_um2 = {area - buf_area:.0f}")
    for k, v in sorted(std.items(), key=lambda kv: -kv[1])[:12]:
        print(f"  {k} {v}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
