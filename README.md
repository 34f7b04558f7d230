# Varde-HLR

Varde-HLR is the highlight reconstructor of a 1080p60 surgical endoscope video
processor. It labels the 8-connected clipped regions of each frame in one raster
pass, sums the colors around each region, resolves the labels in vertical
blanking, and rebuilds the clipped channels of the replayed frame from the
region's color ratios. It is one flat block, `varde_hlr`, in IHP SG13G2, with ten
single-port SRAM macros, AXI4-Stream video ports and an APB4 register file.

Release 1.0 runs at 117.5 MHz, and release 1.1 is its 125 MHz speed grade (`clk` at
8.0 ns). Release 1.2 mends two faults of both, border sums that drifted on large regions
and a merge queue that held clipped video below one beat per cycle, at 125 MHz. Release
1.3 is release 1.2 with one antenna diode added by the flow's ECO stage. Each keeps
release 1.0's outline, macro rows and every pin at its place, so each drops into the
same chip floorplan.

<img src="runs/varde_hlr_routed_125.png" width="640" alt="Routed layout of varde_hlr, release 1.3, route 33">

The picture is release 1.3's routed layout, drawn from route 33's database by
`make routed-png`; release 1.0's is `runs/varde_hlr_routed.png`. The documents are
in `doc/`: the specification (*Varde-HLR specification*), the ports and registers
(*Varde-HLR interface*), the unit connections (*Varde-HLR units*), the integration
guide for the chip team (*Varde-HLR integration*) and the design review table
(*Varde-HLR design review*). Flow runs are recorded in `runs/`, with their table in
`runs/README.rst`.

## Targets

Releases 1.1 to 1.3 are held to the specification's limits with `clk` at 8.0 ns
(`signoff/varde_hlr_125.limits.toml`). Route 33 is release 1.3, commit 9ffe594: route
32's layout with the flow's antenna diode ECO, signed off by `make signoff NUM_CORES=8`
and `make signoff-release` on route 32's build (run record *Route 33: release 1.3, the
antenna diode ECO*). Route 32 is the whole `make signoff NUM_CORES=8 RECORD=1` of release
1.2, commit 625334b, in a clean checkout (run record *Route 32: release 1.2*), and route
31 the same for release 1.1, commit d4fa9d1 (run record *Route 31: release 1.1*).
Release 1.0 is commit 044328f, signed off by route 16 at 8.51 ns (run record *Routes 15
and 16*). Each column's figures are that run's. The bench figures of release 1.3 are
those of release 1.2, whose RTL it keeps.

| target | limit | release 1.3, route 33 (9ffe594) | release 1.1, route 31 (d4fa9d1) | source |
|---|---|---|---|---|
| pass-1 latency | at most 5 cycles | 4 | 4 | bench `workload`, `p1_latency_max` |
| pass-2 latency | at most 8 cycles | 7 | 7 | bench `workload`, `p2_latency_max` |
| lines late at 1080p60 | 0 | 0 | 0 | bench `workload`, `late_lines` |
| resolver, 511 labels | 20,000 cycles | 10,226 | 10,226 | bench `labels511` |
| ratios against the exact border sums | no precision set; the specification states about 0.5% standard deviation a ratio for colors that do not follow the dither, `n * 2^-15` of the sum at worst | within 0.5% in every case of `border_drift` | 47% high (R/B 18,045 for 12,288) and 8.9% low in the same cases | bench `border_drift` |
| clipped rows without merges; merges within one set | one beat per cycle; 1.5 cycles a merge | 0 stalls; 749 cycles for 499 merges (depth 8) | 0.80 beats per cycle; 1,000 cycles (depth 4) | bench `merge_rate` |
| RTL line and branch coverage | 90% | 99.3%, 98.6% | 99.7%, 99.3% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 96.7%, 80% | 93.3%, 80% | sign-off `mutants` |
| `clk` period | 8.0 ns | 8.0 ns | 8.0 ns | sign-off `power` (bench against SDC) |
| setup, slow corner, func and shift | 0 | +0.076 ns, +1.859 ns | +0.076 ns, +1.468 ns | sign-off `slack` |
| hold, fast corner, func and shift | 0 | +0.034 ns, +0.034 ns | +0.044 ns, +0.044 ns | sign-off `slack` |
| slew, load, fanout | Liberty's | no miss | no miss | sign-off `electrical` |
| clock-pin slew, typical corner | 150 ps | 80 ps | 128 ps | sign-off `clocks` |
| SRAM clock lead, slow corner | each macro's window | all inside, 0.372 to 1.059 ns | all inside, 0.357 to 1.046 ns | `make check-clocks` |
| clk skew and insertion, slow | aim 0.30 ns | 0.721 ns, 2.160 to 2.881 ns | 0.785 ns, 2.186 to 2.971 ns | `make check-clocks` |
| outline | 2:1, die area in the limits | die 2,668.32 x 1,334.34 um (2.000), core 1.995 | the same | sign-off `goals`, `make check-floorplan` |
| utilization at placement | 52% | 54.3% | 53.3% | `make check-floorplan` |
| pins | release 1.0's places | all 363 at release 1.0's places | the same | the pin step, *Varde-HLR integration* |
| placed cells | about 31,000 | 41,928 without fill | 40,230 without fill | sign-off `placement` |
| static IR drop | 27 mV per rail | 1.26 mV (VDD), 1.54 mV (VSS) | 1.23 mV (VDD), 1.25 mV (VSS) | sign-off `ir` |
| power, slow corner | about 70 mW | 54.64 mW at 125 MHz | 52.65 mW at 125 MHz | sign-off `power` |
| scan chains flushed | 8 | 8 | 8 | `make check-scan` |
| four-state reset, no unknown control output | pass | pass | pass | `make reset-x` |
| TopMetal2 wide-line spacing | 5 um over 50 um | no pair | no pair | `make check-tm2-final` |
| withdrawn macro shape | none | none | none | `make check-withdrawn-final` |
| antenna diode at every input gate | within 50 um | 203 gates, at most 47.9 um | 203 gates, at most 41.3 um | `make check-input-diodes` |
| antennas, strict reading of the kit's deck | no marker | none, after the ECO's one diode (route 32: 8 markers on 2 gate shapes, ratio 200.5 against 200) | none | `make check-antenna-strict` |
| timing models against flat timing | 20 ps | 0.1 ps at inputs, 4.0 ps at outputs | 0.1 ps, 4.7 ps | `make views` |
| routing, antennas, LVS | clean | clean | clean | sign-off `routing`, `antenna`, `lvs` |
| equivalence to synthesis and RTL | proved | proved, `scan_en` at 0 | proved, `scan_en` at 0 | sign-off `equiv`, `rtl` |
| DRC | no marker | no marker, 862 rules with the kit's extra rules (7,706 s); density not checked | no marker, 862 rules with the kit's extra rules (10,396 s); density not checked | sign-off `drc` |
| committed views | equal to the build | equal (whole run and release run; a fresh clone rebuilt them byte for byte) | equal | sign-off `rebuilt` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed, 31 checks; 11 of 11 `make signoff` steps passed | SIGNOFF PASS, 30 checks (`record` written, not compared); release bars passed, 31 checks; 10 of 10 `make signoff` steps passed | route 33, route 31 |

## Status

Release 1.3 (commit 9ffe594, route 33) is **signed off** at 125 MHz. Its `make signoff
NUM_CORES=8` gave SIGNOFF PASS with 31 checks at the grade's limits, DRC with the kit's
extra rules included, and all 11 steps passed. `make signoff-release` on the same build
gave SIGNOFF PASS with 31 checks under the release bars. It is release 1.2's RTL and
route with one antenna diode that the flow's ECO stage put beside `place23073/A`, whose
net read a cumulative ratio of 200.5 against 200 under the strict reading of the kit's
antenna deck (run record *Route 33: release 1.3, the antenna diode ECO*).

Release 1.2 (commit 625334b, route 32) was never signed off, since that one net failed
`check-antenna-strict`. Release 1.0 is signed off at 117.5 MHz (route 16, commit
044328f), and release 1.1 at 125 MHz (route 31, commit d4fa9d1). Both carry the two
faults that release 1.2 mends.

These items stand open. None of them fails a check:

- Border ratios have a statistical bound only. Every rounding of the statistics is
  dithered and unbiased, and for colors that do not follow the fixed dither sequence
  a ratio's error has a standard deviation of about 0.5%. In the worst case `n`
  roundings are off by up to `n * 2^-15` of the sum, and colors chosen against the
  dither sequence move a sum far from its exact value: a 512 x 400 region of chosen
  blue values puts its blue sum 56% high. The statement of work sets no precision for
  the border sums, and exact sums would need about 100 bits a label against the 64 of
  the planned statistics macros (*Varde-HLR specification*, section Statistics
  arithmetic; *Varde-HLR design review*).
- The `clk` skew of release 1.3 is 0.721 ns at the slow corner against the aim of
  0.30 ns. The ends are held by registers kept early on purpose for the statistics fold
  and the divider (the earliest is `u_stats.read_select_code[1]`) and by late
  registers of the resolver (the latest is `u_resolver.rt_addr[2]`). Every endpoint
  still meets setup and hold (run record *Route 33: release 1.3, the antenna diode ECO*).
- The block has 41,928 placed cells without fill, against the plan's estimate of
  about 31,000 (run record *First synthesis of the RTL*). The size check passes,
  since the limits plan 62,000 cells and allow 1.5 times that.
- Five mutants survive the bench (*Surviving mutants*, in `tb/`), each explained there
  as equivalent or as changing only stall cycles that the specification does not bound.
- The block's GDS carries no fill, and the kit's density rules were not run on it
  (*Varde-HLR integration*, section Fill and density).
- The SRAM macros are black boxes to DRC and LVS, and the views were not run
  through a top-level router.

## Release

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 044328f | route 16, `make signoff NUM_CORES=8` and `make signoff-release` | SIGNOFF PASS under both, 10 of 10 steps |
| 1.0, longer time-outs | 08efcf3 | route 17, `make signoff NUM_CORES=8` | SIGNOFF PASS, 10 of 10 steps |
| 125 MHz candidate, pins moved | 2518b99 | route 27, `make signoff NUM_CORES=8 RECORD=1` and `make signoff-release` | SIGNOFF PASS under both, 10 of 10 steps; not released, 89 pins moved along their edges |
| 1.1 (125 MHz) | d4fa9d1 | route 31, `make signoff NUM_CORES=8 RECORD=1` and `make signoff-release` | SIGNOFF PASS under both, 10 of 10 steps; every pin at release 1.0's place |
| 1.2 (125 MHz, mended) | 625334b | route 32, `make signoff NUM_CORES=8 RECORD=1` and `make signoff-release` | SIGNOFF PASS under both; `check-antenna-strict` failed, the other 10 of 11 steps passed; not signed off |
| 1.3 (125 MHz, antenna ECO) | 9ffe594 | route 33, `make signoff NUM_CORES=8` and `make signoff-release` on route 32's build | SIGNOFF PASS under both, 11 of 11 steps; a fresh clone rebuilt the same DEF and views |

Releases 1.0 and 1.1 carry the two faults that release 1.2 mends: at the same frames
their ratios drift (*Varde-HLR design review*, section Statistics arithmetic and
merge-queue depth), and they are built at merge-queue depth 4. No ECO script or patch
was made for them, so no such file stands in the tree. To rebuild a release, check out
its commit into a clean folder beside the locked limits and run `make signoff
NUM_CORES=8`, then `make signoff-release`. For release 1.0 take commit 08efcf3: it
builds the same design as 044328f, whose own configuration times DRC out on a machine
slower than route 16's. The whole run takes about 3.5 to 4.5 hours, most of it DRC, and
the latch-up part of DRC alone up to 3 hours on one thread. The flow repeats exactly at
a fixed thread count, so the views and figures equal the committed ones.

## Tools

The project needs the installed tools of its machine: Verilator, Icarus Verilog,
Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with its
Python module in `$PYTHON_EXE`, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`,
the sign-off command. Only its verdict SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants, the two bench runs beyond sign-off's twelve (`make sim-extra`), the four-state reset simulation and its planted fault, the flow through global placement with its checks, the scan shift simulation, the TopMetal2 spacing check, the checks' fault tests (the strict antenna check's among them) and `signoff run --early` |
| `make -f tb/sim.mk sim` | all fourteen testbench runs in Verilator, at the block's merge-queue depth of 8 |
| `make sim-extra` | `border_drift` and `merge_rate`, the two runs that sign-off's bench, limited to twelve, does not take |
| `make -f tb/sim.mk sim-matrix` | every run at merge-queue depths 4, 8 and 16 and three seeds |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/varde_hlr` |
| `make gds` | clock trees, antenna diodes, routing, the repair on extracted wires, filler cells and the GDS |
| `make eco` | the flow's last stage: the strict antenna reading of the routed GDS, a diode beside each gate that it flags, those nets routed again, and the final database and GDS in `build/varde_hlr/antenna_eco/results`, which sign-off reads |
| `make views` | the hand-off views and their comparison with flat timing (*Varde-HLR integration*) |
| `make signoff NUM_CORES=8` | from the RTL to the GDS, the views, the full sign-off run, `make sim-extra` and the own checks below; about 3.5 hours, most of it DRC; `RECORD=1` renews `runs/signoff.csv` from the run |
| `make signoff-release` | the sign-off run under the release bars, on the same build |
| `make signoff-record` | a sign-off run that renews `runs/signoff.csv` after a change that moves the figures |
| `make pin-table` | writes `flow/varde_hlr/pins_release.tcl`, release 1.0's pin places, from its committed abstract |
| `make tests` | the own checks' tests on planted faults (needs a routed build) |
| `signoff run signoff/varde_hlr_125.toml` | the full sign-off of the routed block at the grade's limits |
| `make design-json` | writes the grade's `clk` period from `constraints/varde_hlr_grade.sdc` into `design.json` |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. The Makefile pins 4 threads, and the flow repeats exactly at a
fixed thread count. The committed views and figures come from `NUM_CORES=8`, and a
clean build at 4 threads reproduced route 10's committed abstract and models byte
for byte.

To build the views from a clean checkout, run `make views NUM_CORES=8`. It runs the
flow first (about 35 minutes on 8 cores, 52 minutes on 4) and writes the files into
`build/varde_hlr/views`.

## Own checks

`signoff` judges what it covers. The project's own scripts measure the rest, and
each one has been seen to fail on a planted fault (`make tests`, `make check`). The
strict antenna reading also failed on route 10's GDS, before the SRAM diodes.

| check | command | what it measures |
|---|---|---|
| four-state reset | `make reset-x` | Icarus simulation in which no control output is unknown after reset |
| scan shift | `make check-scan` | a pattern shifted through each of the eight chains of the routed netlist |
| clocks | `make check-clocks` | skew and insertion delay, each SRAM clock lead against its window with the macro's read and input slack, and clock slew, at the slow and fast corners |
| TopMetal2 spacing | `make check-tm2-final` | 5 um between TopMetal2 lines over 5 um wide that run side by side for over 50 um |
| floorplan | `make check-floorplan` | utilization, keep-outs, pin sides, macro rows and orientation, scan chains and routing layers |
| withdrawn shape | `make check-withdrawn-final` | no withdrawn SRAM shape in the netlist, the DEF or the macro views |
| input diodes | `make check-input-diodes` | an antenna diode within 50 um of every gate that an input pin drives |
| strict antennas | `make check-antenna-strict` | the kit's antenna deck with a driver's diffusion counted at each layer only where the metals up to it join it |
| views | `make views` | every view written, the GDS complete, and the models within 20 ps of flat timing at every port |
| pin places | the pin step (`make test-pins` plants a moved pin) | every signal pin at release 1.0's place, at the pin step of the flow at the head |
| flow check | `make ci` | the flow through global placement: unconstrained endpoints, constraints that match nothing, illegal macros and open supplies |

Flat timing across a hierarchy does not apply: the block is one level, so its
sign-off timing is already flat.
