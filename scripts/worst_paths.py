#!/usr/bin/env python3
"""Worst path of sign-off's timing reports, with its clock terms.

usage: worst_paths.py [--from TEXT] REPORT [REPORT ...]

Reads the setup.rpt or hold.rpt that a sign-off run writes (full clock paths) and prints,
for the path of least slack in each, the startpoint, endpoint, units, logic levels, data
arrival, the launch and capture clock latencies and the skew term (capture minus launch,
with reconvergence pessimism removed). With --from, only paths whose startpoint contains
TEXT are considered.
"""
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: ") and "slack (" in block:
            yield block


def unit(name):
    return name.split(".")[0] if "." in name else "(top)"


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
    kind = re.search(r"^Path Type: (\S+)", block, re.M).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack \(", block).group(1))
    arrival = float(re.search(r"(-?[\d.]+)\s+data arrival time", block).group(1))
    crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block)
    crpr = float(crpr.group(1)) if crpr else 0.0
    launch_part, capture_part = block.split("data arrival time", 1)

    # Measure launch latency and levels
    launch = None
    levels = 0
    seen_start = False
    for line in launch_part.splitlines():
        match = POINT.match(line)
        if not match:
            continue
        time, pin = float(match.group(2)), match.group(4)
        if pin.startswith(start + "/"):
            if launch is None:
                launch = time
            seen_start = True
            continue
        if seen_start and not pin.startswith(end + "/") and "/" in pin:
            levels += 1

    # Measure the capture latency
    capture = None
    edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", capture_part, re.M)
    period = float(edge.group(2)) if edge else 0.0
    for line in capture_part.splitlines():
        match = POINT.match(line)
        if match and match.group(4).startswith(end + "/"):
            capture = float(match.group(2)) - period
    return {
        "start": start, "end": end, "group": group, "type": kind, "slack": slack, "arrival": arrival,
        "levels": levels, "launch": launch, "capture": capture, "crpr": crpr,
    }


def main():
    args = sys.argv[1:]
    match = ""
    if args[:1] == ["--from"]:
        match, args = args[1], args[2:]
    if not args:
        print(__doc__)
        return 2
    status = 0
    for path in args:
        with open(path) as f:
            found = [parse(block) for block in paths(f.read())]
        found = [p for p in found if match in p["start"]]
        if not found:
            print(f"worst_paths: no path in {path}")
            status = 1
            continue
        worst = min(found, key=lambda p: p["slack"])
        print(f"{path}")
        print(f"  group {worst['group']} ({worst['type']}), slack {worst['slack']:+.4f} ns")
        print(f"  startpoint {worst['start']} (unit {unit(worst['start'])})")
        print(f"  endpoint   {worst['end']} (unit {unit(worst['end'])})")
        print(f"  logic levels {worst['levels']} (cells between the two registers), data arrival {worst['arrival']:.4f} ns")
        if worst["launch"] is not None and worst["capture"] is not None:
            skew = worst["capture"] - worst["launch"] + worst["crpr"]
            print(f"  clock latency launch {worst['launch']:.4f} ns, capture {worst['capture']:.4f} ns, "
                  f"reconvergence {worst['crpr']:+.4f} ns, skew term {skew:+.4f} ns")
        else:
            print("  clock latency: the report gives no clock pin for the startpoint or endpoint (a port)")
    return status


if __name__ == "__main__":
    sys.exit(main())
