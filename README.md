# Varde-HLR

Varde-HLR is the highlight reconstructor of a 1080p60 surgical endoscope video
processor. It labels the 8-connected clipped regions of each frame in one raster
pass, sums the colors around each region, resolves the labels in vertical
blanking, and rebuilds the clipped channels of the replayed frame from the
region's color ratios. It is one flat block, `varde_hlr`, in IHP SG13G2 at
117.5 MHz, with ten single-port SRAM macros, AXI4-Stream video ports and an APB4
register file.

<img src="runs/varde_hlr_placed.png" width="640" alt="Placed layout of varde_hlr">

The documents are in `doc/`: the specification (*Varde-HLR specification*), the
ports and registers (*Varde-HLR interface*), the unit connections (*Varde-HLR
units*) and the design review table (*Varde-HLR design review*). Flow runs are
recorded in `runs/`.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
detailed placement are in place. Clock tree, routing, GDS and the full sign-off
run have not been made yet.

| target | limit | measured | source |
|---|---|---|---|
| pass-1 latency | at most 5 cycles | 4 | bench `workload`, `p1_latency_max` |
| pass-2 latency | at most 8 cycles | 7 | bench `workload`, `p2_latency_max` |
| lines late at 1080p60 | 0 | 0 | bench `workload`, `late_lines` |
| resolver, 511 labels | 20,000 cycles | 10,226 | bench `labels511` |
| setup at placement, slow corner | WNS at least -0.43 ns | see `runs/place_timing.rst` | `make place` |
| utilization at placement | 52% | 52.9% | `make check-floorplan` |
| placed cells | about 31,000 | about 43,700 instances | `runs/synth_first.rst` |
| static IR drop at placement | 27 mV per rail | 4.5 mV (flow estimate) | `runs/pdn_metal5.rst` |
| RTL line and branch coverage | 90% | 99.5%, 99.0% | `signoff run --only coverage` |
| mutants caught, all and control | 85%, 70% | 93%, 80% | `signoff run --only mutants` |
| TopMetal2 wide-line spacing | 5 um over 50 um | no pair (floorplan grid) | `scripts/check_tm2_spacing.tcl` |
| sign-off | SIGNOFF PASS | not run past the function group | `signoff run` |

## Use

The project needs the installed tools of its machine: Verilator, Icarus Verilog,
Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and `signoff`, the sign-off command. Only its verdict
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early`, and the floorplan check |
| `make -f tb/sim.mk sim` | all twelve testbench runs in Verilator |
| `make -f tb/sim.mk sim-matrix` | every run at merge-queue depths 4, 8 and 16 and three seeds |
| `make -f tb/sim.mk reset-x` | the four-state reset simulation in Icarus |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/varde_hlr` |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
