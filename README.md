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
units*), the integration guide (*Varde-HLR integration*) and the design review
table (*Varde-HLR design review*). Flow runs are
recorded in `runs/`, with their table in `runs/README.rst`.

## Status

The block is **not signed off**. Route 7, `make signoff NUM_CORES=8` from a clean
checkout of commit 9b105bf, built the GDS with the frozen outline and ran the full
sign-off on it (`runs/route7.rst`). Every design item of every check passed, DRC and LVS
included, and so did the project's own checks. The verdict was still SIGNOFF FAIL,
because the pending list held four rows for misses of route 4 that no longer occur,
and a row with nothing under it fails its check. The list is empty now. Every check
but DRC passed again with the empty list (`--only`, on the same database), but a
whole run with it has not been made.

The RTL is frozen at commit 7522941; any later change to `rtl/` is listed in
`runs/rtl_changes.rst` with the report or test that asked for it. The outline was
fixed from that netlist (*Varde-HLR specification*, section Floorplan). The limits
file of the specification has no die-area goal yet, so the sign-off configuration
bounds `die_area_um2` itself.

Figures are from route 7 unless the source says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| pass-1 latency | at most 5 cycles | 4 | bench `workload`, `p1_latency_max` |
| pass-2 latency | at most 8 cycles | 7 | bench `workload`, `p2_latency_max` |
| lines late at 1080p60 | 0 | 0 | bench `workload`, `late_lines` |
| resolver, 511 labels | 20,000 cycles | 10,226 | bench `labels511` |
| RTL line and branch coverage | 90% | 99.7%, 99.1% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93.3%, 80% (96.7%, 80% at commit 8749228) | sign-off `mutants`, `tb/mutants.rst` |
| setup, slow corner, func and shift | 0 | +0.118 ns, +2.273 ns | sign-off `slack` |
| hold, fast corner, func and shift | 0 | +0.025 ns, +0.025 ns | sign-off `slack` |
| slew, load, fanout | Liberty's | no miss | sign-off `electrical` |
| clock-pin slew, typical corner | 150 ps | met | sign-off `clocks` |
| SRAM clock lead, slow corner | 0.6 to 0.8 ns | 0.608 to 0.751 ns | `make check-clocks` |
| clk skew and insertion, slow | no target | 0.606 ns, 2.25 to 2.85 ns | `make check-clocks` |
| outline | 2:1 | die 2,668.32 x 1,334.34 um (2.000), core 1.995 | `make check-floorplan` |
| utilization at placement | 52% | 52.8% | `make check-floorplan` |
| placed cells | about 31,000 | 45,235 without fill | route 7, `runs/synth_first.rst` |
| hold cells | about 550 | 441 | route 7 |
| static IR drop | 27 mV per rail | 1.4 mV (VDD), 1.3 mV (VSS) | sign-off `ir` |
| power, slow corner | about 70 mW | 50 mW | sign-off `power` |
| scan chains flushed | 8 | 8 | `make check-scan` |
| four-state reset, no unknown control output | pass | pass | `make -f tb/sim.mk reset-x` |
| TopMetal2 wide-line spacing | 5 um over 50 um | no pair | `make check-tm2-final` |
| withdrawn macro shape | none | none | `make check-withdrawn-final` |
| routing, antennas, LVS | clean | clean | sign-off `routing`, `antenna`, `lvs` |
| equivalence to synthesis and RTL | proved | proved, `scan_en` at 0 | sign-off `equiv`, `rtl` |
| DRC | no marker | no marker (main deck and all six extra-rule parts; density not checked) | sign-off `drc` |
| sign-off | SIGNOFF PASS | FAIL on four stale pending rows alone (since removed) | `runs/route7.rst` |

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
| `make gds` | clock trees, routing, the repair on extracted wires, fill and the GDS |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF, timing models and resolved SDC (*Varde-HLR integration*) |
| `make signoff` | from the RTL to the GDS, then the full sign-off run with `--record` and the own checks beside it; route 7 ran it with `NUM_CORES=8` |
| `make check-scan`, `make check-clocks` | the scan shift simulation and the clock-tree measurement of the latest database |
| `signoff run signoff/varde_hlr.toml` | the full sign-off of the routed block |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
