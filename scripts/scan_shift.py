#!/usr/bin/env python3
# Scan shift of the netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
HELD_PORTS = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "scan_in", "scan_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:]")


class Failure(Exception):
    pass


def say(text):
    print(f"scan-shift: {text}", flush=True)


def run(cmd, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            done = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env, cwd=ROOT)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"{cmd[0]} could not run: {error}")
    if done.returncode != 0:
        with open(log) as f:
            tail = f.read().splitlines()[-20:]
        raise Failure(f"{cmd[0]} stopped with exit {done.returncode}, see {log}:\n" + "\n".join(tail))


# Parse the netlist

def tokens(path):
    with open(path) as f:
        text = f.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.module = None
        self.parse(tokens(path))

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.alias[ra] = rb

    def parse(self, toks):
        i = 0
        n = len(toks)

        def expr(i):
            if toks[i] == ")":
                return None, i
            if toks[i] == "{":
                bits = []
                i += 1
                while toks[i] != "}":
                    bit, i = expr(i)
                    bits.append(bit)
                    if toks[i] == ",":
                        i += 1
                return bits, i + 1
            name = name_of(toks[i])
            i += 1
            if i < n and toks[i] == "[":
                j = toks.index("]", i)
                name = f"{name}[{''.join(toks[i + 1:j])}]"
                i = j + 1
            return name, i

        while i < n:
            word = toks[i]
            if word == "module":
                if self.module is not None:
                    raise Failure("the netlist holds more than one module")
                self.module = name_of(toks[i + 1])
                i = toks.index(";", i) + 1
            elif word in ("input", "output", "inout", "wire"):
                j = toks.index(";", i)
                body = toks[i + 1:j]
                width = None
                if body and body[0] == "[":
                    close = body.index("]")
                    msb, lsb = int(body[1]), int(body[3])
                    width = (msb, lsb)
                    body = body[close + 1:]
                if word != "wire":
                    for name in body:
                        if name != ",":
                            self.ports[name_of(name)] = (word, width)
                i = j + 1
            elif word == "assign":
                j = toks.index(";", i)
                eq = toks.index("=", i)
                left, _ = expr(i + 1)
                right, _ = expr(eq + 1)
                if isinstance(left, str) and isinstance(right, str):
                    self.join(left, right)
                i = j + 1
            elif word == "endmodule":
                i += 1
            else:
                cell, inst = word, name_of(toks[i + 1])
                i += 2
                if toks[i] != "(":
                    raise Failure(f"cannot read the netlist near '{cell} {inst}'")
                i += 1
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    if toks[i] != ".":
                        raise Failure(f"cannot read the pins of {inst}")
                    pin = toks[i + 1]
                    net, i = expr(i + 3)
                    pins[pin] = net
                    i += 1
                self.cells[inst] = (cell, pins)
                i += 2

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb > lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]


def pin_directions(paths):
    found = {}
    for path in paths:
        with open(path) as f:
            text = f.read()
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, flags=re.S):
            name = re.match(r"\\?([\w$]+)", body).group(1)
            pins = {}
            for direction, pin in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w$]+)", body):
                pins[pin] = direction
            found[name] = pins
    return found


# Trace the scan chains

class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for inst, (cell, pins) in netlist.cells.items():
            dirs = directions.get(cell, {})
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                root = netlist.find(net)
                if dirs.get(pin) == "output":
                    self.drivers[root] = (inst, pin)
                elif dirs.get(pin) == "input":
                    self.loads.setdefault(root, []).append((inst, pin))
        self.outputs = {}
        for bit in netlist.port_bits("scan_out"):
            self.outputs.setdefault(netlist.find(bit), []).append(int(bit.split("[")[1].rstrip("]")))

    def is_scan_flop(self, inst):
        pins = self.directions.get(self.netlist.cells[inst][0], {})
        return "SCD" in pins and "SCE" in pins

    def kind(self, cell):
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            return "buffer"
        if re.match(r"sg13g2_inv_", cell):
            return "inverter"
        return None

    def out_net(self, inst, pin):
        net = self.netlist.cells[inst][1].get(pin)
        return self.netlist.find(net) if isinstance(net, str) else None

    # Find each net's scan loads
    def reach(self, starts):
        found = []
        todo = list(starts)
        seen = set()
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for k in self.outputs.get(net, []):
                found.append(("scan_out", k, inversions))
            for inst, pin in self.loads.get(net, []):
                cell = self.netlist.cells[inst][0]
                if pin == "SCD" and self.is_scan_flop(inst):
                    found.append(("flop", inst, inversions))
                    continue
                kind = self.kind(cell)
                if kind:
                    for out, direction in self.directions[cell].items():
                        if direction == "output" and self.out_net(inst, out):
                            todo.append((self.out_net(inst, out), inversions + (kind == "inverter")))
        return found

    def clock_root(self, inst):
        net = self.out_net(inst, "CLK")
        for _ in range(64):
            if net is None:
                return None
            for port in ("clk", "pclk"):
                if self.netlist.find(port) == net:
                    return port
            if net not in self.drivers:
                return None
            driver, _ = self.drivers[net]
            cell = self.netlist.cells[driver][0]
            if "lgcp" in cell:
                net = self.out_net(driver, "CLK")
            elif self.kind(cell):
                net = self.out_net(driver, "A")
            else:
                return None
        return None

    def trace(self, k):
        chain = []
        on_chain = set()
        starts = [(self.netlist.find(f"scan_in[{k}]"), 0)]
        inversions = 0
        while True:
            steps = self.reach(starts)
            if not steps:
                where = chain[-1] if chain else f"scan_in[{k}]"
                return chain, f"the chain stops after {where}, reaching no scan flop and no scan_out"
            if len(steps) > 1:
                names = ", ".join(str(s[1]) for s in steps[:4])
                return chain, f"the chain forks after {chain[-1] if chain else 'scan_in'} into {names}"
            kind, what, inverted = steps[0]
            inversions += inverted
            if kind == "scan_out":
                if what != k:
                    return chain, f"scan_in[{k}] reaches scan_out[{what}]"
                if inversions % 2:
                    return chain, f"the chain inverts ({inversions} inverters)"
                return chain, None
            if what in on_chain:
                return chain, f"the chain loops back to {what}"
            chain.append(what)
            on_chain.add(what)
            outs = [p for p, d in self.directions[self.netlist.cells[what][0]].items() if d == "output"]
            starts = [(self.out_net(what, p), int(p.endswith("_N"))) for p in outs if self.out_net(what, p)]


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"no scan chain report {path}")
    rows = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise Failure(f"cannot read '{line.strip()}' in {path}")
            rows[int(fields[0])] = (fields[1], int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    if not rows:
        raise Failure(f"{path} lists no chain")
    return rows


# Write the bench files

def write_bench(netlist, lengths, clocks, out):
    chains = len(lengths)
    cycles = 2 * max(lengths) + 8
    with open(os.path.join(out, "chains.svh"), "w") as f:
        f.write(f"localparam int CHAINS = {chains};\n")
        f.write(f"localparam int CYCLES = {cycles};\n")
        f.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
        f.write("localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{c}"' for c in clocks) + "};\n")
    with open(os.path.join(out, "dut_ports.svh"), "w") as f:
        for port, (direction, width) in sorted(netlist.ports.items()):
            if port in HELD_PORTS:
                continue
            f.write(f"  , .{port}('0)\n" if direction == "input" else f"  , .{port}()\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    failures = []
    start = time.time()

    try:
        # Check the tools and kit
        for tool in ["yosys", "verilator"] + (["openroad"] if args.db else []):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        pdk = os.environ.get("PDK_ROOT", "")
        liberty = os.path.join(pdk, LIBERTY)
        srams = os.path.join(pdk, SRAM_MODELS)
        gate_model = os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.v")
        for path in (liberty, srams, gate_model):
            if not pdk or not os.path.exists(path):
                raise Failure(f"missing {path or 'PDK_ROOT'}")
        os.makedirs(out, exist_ok=True)
        netlist_path = os.path.join(out, "netlist.v")

        # Write the database's netlist
        if args.db:
            if not os.path.isfile(args.db):
                raise Failure(f"no database {args.db}")
            copy = os.path.join(out, "design.odb")
            shutil.copyfile(args.db, copy)
            say(f"writing the netlist of {args.db}")
            env = dict(os.environ, VARDE_DB=copy, VARDE_NETLIST=netlist_path)
            run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "scan_shift_netlist.tcl")],
                os.path.join(out, "netlist.log"), 600, env)
            with open(os.path.join(out, "netlist.log")) as f:
                for line in f:
                    if line.startswith("scan-shift: renamed") and not line.startswith("scan-shift: renamed 0 "):
                        print(line.rstrip(), flush=True)
        else:
            if not os.path.isfile(args.netlist):
                raise Failure(f"no netlist {args.netlist}")
            if os.path.abspath(args.netlist) != netlist_path:
                shutil.copyfile(args.netlist, netlist_path)
            say(f"reading the netlist {args.netlist}")

        # Make cell models from Liberty
        # Add the bench's own clock gate model, because read_liberty leaves out cells whose
        # function is a state table.
        cells_path = os.path.join(out, "cells.v")
        say(f"making cell models from {liberty}")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells_path}"],
            os.path.join(out, "cells.log"), 300)
        directions = pin_directions([cells_path, gate_model])
        generated = pin_directions([cells_path])
        if "sg13g2_slgcp_1" in generated:
            raise Failure("read_liberty now models sg13g2_slgcp_1: drop the bench's own model")
        sram_files = [os.path.join(srams, f) for f in sorted(os.listdir(srams))]

        # Read and check the netlist
        netlist = Netlist(netlist_path)
        if netlist.module != "varde_hlr":
            raise Failure(f"the netlist's module is {netlist.module}, not varde_hlr")
        for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "pclk"):
            if port not in netlist.ports:
                raise Failure(f"the netlist has no port {port}")
        used = {cell for cell, _ in netlist.cells.values()}
        sram_cells = {c for c in used if c.startswith("RM_IHPSG13")}
        unknown = sorted(used - set(directions) - sram_cells)
        if unknown:
            raise Failure(f"no model for {', '.join(unknown)}")
        kinds = {c[:len("RM_IHPSG13_1P")] for c in sram_cells}
        sram_used = [f for f in sram_files if os.path.basename(f)[:-2] in sram_cells
                     or any(os.path.basename(f).startswith(f"{kind}_core_behavioral_bm_bist") for kind in kinds)]
        missing = sorted(c for c in sram_cells if not any(os.path.basename(f)[:-2] == c for f in sram_files))
        if missing:
            raise Failure(f"the kit has no model for {', '.join(missing)}")
        say(f"{len(netlist.cells)} instances, {len(netlist.ports)} ports, {len(sram_cells)} macro types")

        # Trace each scan chain
        tracer = Tracer(netlist, directions)
        chain_count = len(netlist.port_bits("scan_in"))
        if len(netlist.port_bits("scan_out")) != chain_count:
            raise Failure("scan_in and scan_out differ in width")
        report = read_report(args.report)
        say(f"tracing {chain_count} chains against {args.report}")
        if sorted(report) != list(range(chain_count)):
            failures.append(f"the report lists chains {sorted(report)}, the netlist has {chain_count}")
        lengths, clocks, traced = [], [], 0
        for k in range(chain_count):
            chain, problem = tracer.trace(k)
            traced += len(chain)
            roots = sorted({tracer.clock_root(inst) or "none" for inst in chain})
            clock = roots[0] if len(roots) == 1 else "+".join(roots)
            expected = report.get(k)
            if problem:
                failures.append(f"chain {k}: {problem}")
                length = expected[1] if expected else 0
            else:
                length = len(chain)
                say(f"chain {k}: {length} flops on {clock}, {chain[0]} to {chain[-1]}")
                if expected:
                    for what, mine, theirs in (("clock", clock, expected[0]), ("length", length, expected[1]),
                                               ("first flop", chain[0], expected[2]), ("last flop", chain[-1], expected[3])):
                        if mine != theirs:
                            failures.append(f"chain {k}: {what} {mine} in the netlist, {theirs} in the report")
            if len(roots) != 1 or roots[0] == "none":
                failures.append(f"chain {k}: clocked from {clock}")
            lengths.append(length)
            clocks.append(clock)
        flops = sum(1 for inst in netlist.cells if tracer.is_scan_flop(inst))
        if traced != flops:
            failures.append(f"{flops - traced} of {flops} scan flops are on no chain")
        say(f"{traced} of {flops} scan flops traced on {chain_count} chains")
        if not all(lengths):
            raise Failure("a chain has no length to simulate")

        # Build the bench
        cycles = write_bench(netlist, lengths, clocks, out)
        obj = os.path.join(out, "obj")
        shutil.rmtree(obj, ignore_errors=True)
        say(f"building the bench in verilator ({len(netlist.cells)} instances)")
        build_start = time.time()
        run(["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-j", "4", "-CFLAGS", "-O1",
             "--x-assign", "unique", "--x-initial", "unique", "-Mdir", obj, "-o", "Vscan_shift_tb", f"-I{out}",
             cells_path, gate_model, *sram_used, netlist_path, os.path.join(ROOT, "scripts", "scan_shift_tb.sv")],
            os.path.join(out, "build.log"), 3600)
        say(f"built in {time.time() - build_start:.0f} s")

        # Shift a random pattern
        say(f"shifting {cycles} times at 40 ns, seed {args.seed}")
        sim_log = os.path.join(out, "sim.log")
        run([os.path.join(obj, "Vscan_shift_tb"), f"+seed={args.seed}", f"+verilator+seed+{args.seed}",
             "+verilator+rand+reset+2"], sim_log, 1800)

        # Check each chain's result
        with open(sim_log) as f:
            lines = f.read().splitlines()
        for line in lines:
            if line.startswith(("MISMATCH", "scan-shift:")):
                print(line, flush=True)
        seen = {}
        for line in lines:
            m = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatched (\d+)$", line)
            if m:
                seen[int(m.group(1))] = tuple(int(g) for g in m.groups()[1:])
        for k in range(chain_count):
            if k not in seen:
                failures.append(f"chain {k}: the bench gave no result")
                continue
            length, compared, mismatched = seen[k]
            if length != lengths[k]:
                failures.append(f"chain {k}: the bench shifted {length} flops for {lengths[k]}")
            if compared < length:
                failures.append(f"chain {k}: only {compared} bits compared, fewer than its {length} flops")
            if mismatched:
                failures.append(f"chain {k}: {mismatched} of {compared} bits at scan_out differ from scan_in")
            else:
                say(f"chain {k}: {compared} bits at scan_out equal scan_in {length} shifts earlier")
        closing = [l for l in lines if l.startswith("SCAN SHIFT ")]
        if closing != ["SCAN SHIFT PASS"] and not failures:
            failures.append(f"the bench closed with {closing or 'no verdict'}")
    except Failure as error:
        failures.append(str(error))

    # Write the report
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "scan_shift.txt"), "w") as f:
        f.write(f"source {args.db or args.netlist}\nreport {args.report}\nseed {args.seed}\n")
        for problem in failures:
            f.write(f"FAIL {problem}\n")
        f.write(f"SCAN SHIFT: {'FAIL' if failures else 'PASS'}\n")
    for problem in failures:
        print(f"FAIL {problem}", flush=True)
    say(f"{time.time() - start:.0f} s, report {os.path.join(out, 'scan_shift.txt')}")
    print(f"SCAN SHIFT: {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
