#!/usr/bin/env python3
"""Compare the timing model's port slacks with the flat analysis', corner by corner.

usage: compare_models.py --bound-ps N CORNER:FLAT_TABLE:MODEL_TABLE [...]

Each table is written by scripts/compare_models.tcl: port, direction, load, setup slack
and hold slack. Ports are grouped by interface (the name's prefix). A port that one side
times and the other does not, a missing row, or a difference above the bound fails.
"""
import argparse
import sys

INTERFACES = [
    ("s_pix", "pixel stream in"), ("s_rpl", "replacement stream in"),
    ("m_lbl", "label stream out"), ("m_rgb", "RGB stream out"),
    ("apb", "APB"), ("irq", "interrupt"), ("scan", "scan"), ("test", "test"),
    ("rst_n", "reset"), ("presetn", "reset"),
]


def interface(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def read_table(path):
    rows = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"FAIL compare: unparsed line in {path}: {line.rstrip()}")
            port, direction, load, setup, hold = fields
            rows[(port, direction, load)] = (setup, hold)
    if not rows:
        raise SystemExit(f"FAIL compare: {path} has no rows")
    return rows


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--bound-ps", type=float, required=True)
    ap.add_argument("corners", nargs="+")
    args = ap.parse_args()

    failed = False
    for spec in args.corners:
        corner, flat_path, model_path = spec.split(":")
        flat = read_table(flat_path)
        model = read_table(model_path)
        if set(flat) != set(model):
            only = sorted(set(flat) ^ set(model))[:5]
            print(f"FAIL compare {corner}: the tables list different ports, e.g. {only}")
            failed = True
            continue
        worst = {}
        timed = 0
        for key in sorted(flat):
            port, direction, load = key
            for which, a, b in zip(("setup", "hold"), flat[key], model[key]):
                if (a == "-") != (b == "-"):
                    print(f"FAIL compare {corner}: {which} of {port} ({direction}, load {load}) is timed on one side only: flat {a}, model {b}")
                    failed = True
                    continue
                if a == "-":
                    continue
                timed += 1
                diff = (float(b) - float(a)) * 1000.0
                group = (interface(port), direction, load, which)
                if group not in worst or abs(diff) > abs(worst[group][0]):
                    worst[group] = (diff, port)
                if abs(diff) > args.bound_ps:
                    print(f"FAIL compare {corner}: {which} slack of {port} ({direction}, load {load}) is {b} ns in the model, {a} ns flat ({diff:+.1f} ps)")
                    failed = True
        if timed == 0:
            print(f"FAIL compare {corner}: no port is timed")
            failed = True
            continue
        for group in sorted(worst):
            name, direction, load, which = group
            diff, port = worst[group]
            where = f"{direction}" + ("" if load == "-" else f" at {float(load) * 1000:.0f} fF")
            print(f"compare {corner}: {name:22s} {where:16s} {which:5s} worst model - flat {diff:+6.1f} ps ({port})")
        print(f"compare {corner}: {timed} slacks compared, bound {args.bound_ps:.0f} ps")
    if failed:
        print("MODEL COMPARE: FAIL")
        return 1
    print("MODEL COMPARE: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
