# Varde-HLR

Varde-HLR is the highlight reconstructor of a 1080p60 surgical endoscope video
processor. It labels the 8-connected clipped regions of each frame in one raster
pass, sums the colors around each region, resolves the labels in vertical
blanking, and rebuilds the clipped channels of the replayed frame from the
region's color ratios. It is one flat block, `varde_hlr`, in IHP SG13G2 at
117.5 MHz, with ten single-port SRAM macros, AXI4-Stream video ports and an APB4
register file.

<img src="runs/varde_hlr_routed.png" width="640" alt="Routed layout of varde_hlr">

The documents are in `doc/`: the specification (*Varde-HLR specification*), the
ports and registers (*Varde-HLR interface*), the unit connections (*Varde-HLR
units*) and the design review table (*Varde-HLR design review*). Flow runs are
recorded in `runs/`, with their table in `runs/README.rst`.

## Status

The block is **not signed off**. It has been taken to a routed GDS once (route
run 4, flow at commit 5581896, RTL at commit 7522941) and the full sign-off
run has been made on it. Every check that finished passes except setup at the
slow corner, electrical limits and clock-pin slew, which stand in
`signoff/pending` with their figures. DRC did not finish: a DRC-only run found
no marker in the main rules and in half of the extra rules before it was
stopped. The
RTL is not frozen yet, and the outline is not yet among the locked limits.

| target | limit | measured | source |
|---|---|---|---|
| pass-1 latency | at most 5 cycles | 4 | bench `workload`, `p1_latency_max` |
| pass-2 latency | at most 8 cycles | 7 | bench `workload`, `p2_latency_max` |
| lines late at 1080p60 | 0 | 0 | bench `workload`, `late_lines` |
| resolver, 511 labels | 20,000 cycles | 10,226 | bench `labels511` |
| RTL line and branch coverage | 90% | 99.7%, 99.1% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93%, 80% | sign-off `mutants` |
| setup at placement, slow corner | at least -0.43 ns | +0.021 ns | `runs/place_timing.rst` |
| setup, func, slow corner, routed | 0 | -0.192 ns (39 endpoints) | sign-off `slack`, pending |
| hold, both corners, routed | 0 | +0.135 ns slow, +0.046 ns fast | sign-off `slack` |
| SRAM clock lead, slow corner | 0.6 to 0.8 ns | 0.48 to 0.71 ns | `runs/clock_route.rst`, pending |
| utilization at placement | 52% | 52.6% | `make check-floorplan` |
| placed cells | about 31,000 | 43,300 at depth 4 | `runs/synth_first.rst` |
| hold cells | about 550 | 641 | `runs/clock_route.rst` |
| static IR drop | 27 mV per rail | 1.7 mV (VDD) | sign-off `ir` |
| power, slow corner | about 70 mW | 49.5 mW | sign-off `power` |
| scan chains flushed | 8 | 8 | `make check-scan` |
| TopMetal2 wide-line spacing | 5 um over 50 um | no pair | `make check-tm2` |
| routing, antennas, LVS | clean | clean | sign-off `routing`, `antenna`, `lvs` |
| equivalence to synthesis and RTL | proved | proved, `scan_en` at 0 | sign-off `equiv`, `rtl` |
| DRC | no marker | none in the main rules and in 3 of 6 extra-rule parts, the rest not finished | sign-off `drc`, pending |
| sign-off | SIGNOFF PASS | FAIL | `runs/signoff_full.rst` |

## Use

The project needs the installed tools of its machine: Verilator, Icarus Verilog,
Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and `signoff`, the sign-off command. Only its verdict
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants, the four-state reset simulation, the flow through global placement with its checks, the scan shift simulation, the TopMetal2 spacing check, the checks' fault tests and `signoff run --early` |
| `make -f tb/sim.mk sim` | all twelve testbench runs in Verilator |
| `make -f tb/sim.mk sim-matrix` | every run at merge-queue depths 4, 8 and 16 and three seeds |
| `make -f tb/sim.mk reset-x` | the four-state reset simulation in Icarus |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/varde_hlr` |
| `make gds` | clock trees, routing, fill and the GDS |
| `make check-scan`, `make check-clocks` | the scan shift simulation and the clock-tree measurement of the latest database |
| `signoff run signoff/varde_hlr.toml` | the full sign-off of the routed block |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
