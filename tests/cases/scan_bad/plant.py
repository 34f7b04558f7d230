#!/usr/bin/env python3
# Broken scan chains

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import Netlist, Tracer, pin_directions  # noqa: E402


def pin_span(text, inst, pin):
    head = re.search(r"\s\\?" + re.escape(inst) + r"\s+\(", text)
    if head is None:
        sys.exit(f"plant: no instance {inst}")
    end = text.index(");", head.end())
    found = list(re.finditer(r"\." + pin + r"\(((?:\\\S+\s|[^()])*)\)", text[head.end():end]))
    if len(found) != 1:
        sys.exit(f"plant: {inst} has {len(found)} {pin} pins")
    return head.end() + found[0].start(1), head.end() + found[0].end(1)


def reconnect(text, inst, pin, net):
    start, end = pin_span(text, inst, pin)
    print(f"plant: {inst}.{pin} moved from {text[start:end].strip()} to {net.strip()}")
    return text[:start] + net + text[end:]


def net_text(text, inst, pin):
    start, end = pin_span(text, inst, pin)
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--fault", required=True, choices=["cut", "swap", "hold"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, pin_directions([args.cells]))
    with open(args.netlist) as f:
        text = f.read()

    # Cut chain 3 in the middle
    if args.fault == "cut":
        chain, problem = tracer.trace(3)
        if problem:
            sys.exit(f"plant: chain 3 is already broken: {problem}")
        text = reconnect(text, chain[len(chain) // 2], "SCD", "1'b0")

    # Swap the scan inputs of two flops at the same place in chains 1 and 2
    elif args.fault == "swap":
        one, problem_one = tracer.trace(1)
        two, problem_two = tracer.trace(2)
        if problem_one or problem_two:
            sys.exit("plant: chains 1 and 2 are already broken")
        place = min(len(one), len(two)) // 2
        first, second = one[place], two[place]
        first_net, second_net = net_text(text, first, "SCD"), net_text(text, second, "SCD")
        text = reconnect(text, first, "SCD", second_net)
        text = reconnect(text, second, "SCD", first_net)

    # Hold one flop of chain 5 out of shift, which the trace cannot see
    else:
        chain, problem = tracer.trace(5)
        if problem:
            sys.exit(f"plant: chain 5 is already broken: {problem}")
        text = reconnect(text, chain[len(chain) // 3], "SCE", "1'b0")

    with open(args.out, "w") as f:
        f.write(text)
    print(f"plant: wrote {args.out}")


if __name__ == "__main__":
    main()
