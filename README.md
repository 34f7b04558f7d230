# Varde-HLR

Varde-HLR is the highlight reconstructor of a 1080p60 surgical endoscope video
processor. It labels the 8-connected clipped regions of each frame in one raster
pass, sums the colors around each region, resolves the labels in vertical
blanking, and rebuilds the clipped channels of the replayed frame from the
region's color ratios. It is one flat block, `varde_hlr`, in IHP SG13G2, with ten
single-port SRAM macros, AXI4-Stream video ports and an APB4 register file. Release
1.0 runs at 117.5 MHz and is signed off. The head of this repository builds the
125 MHz speed grade, which is not signed off yet (section Status).

<img src="runs/varde_hlr_routed.png" width="640" alt="Routed layout of varde_hlr, release 1.0">

The documents are in `doc/`: the specification (*Varde-HLR specification*), the
ports and registers (*Varde-HLR interface*), the unit connections (*Varde-HLR
units*), the integration guide for the chip team (*Varde-HLR integration*) and the
design review table (*Varde-HLR design review*). Flow runs are recorded in `runs/`,
with their table in `runs/README.rst`.

## Targets

Release 1.0 is commit 044328f, signed off by route 16: a whole `make signoff
NUM_CORES=8` from a clean checkout beside the specification's locked limits, and
`make signoff-release` on the same build (run record *Routes 15 and 16*). Every
figure below is route 16's, at 117.5 MHz. The layout picture above equals the one
drawn from its database. The 125 MHz grade's figures so far follow the table.

| target | limit | measured | source |
|---|---|---|---|
| pass-1 latency | at most 5 cycles | 4 | bench `workload`, `p1_latency_max` |
| pass-2 latency | at most 8 cycles | 7 | bench `workload`, `p2_latency_max` |
| lines late at 1080p60 | 0 | 0 | bench `workload`, `late_lines` |
| resolver, 511 labels | 20,000 cycles | 10,226 | bench `labels511` |
| RTL line and branch coverage | 90% | 99.7%, 99.1% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 96.7%, 80% | sign-off `mutants` |
| setup, slow corner, func and shift | 0 | +0.185 ns, +2.300 ns | sign-off `slack` |
| hold, fast corner, func and shift | 0 | +0.041 ns, +0.041 ns | sign-off `slack` |
| slew, load, fanout | Liberty's | no miss | sign-off `electrical` |
| clock-pin slew, typical corner | 150 ps | 83 ps | sign-off `clocks` |
| SRAM clock lead, slow corner | 0.6 to 0.8 ns | 0.625 to 0.754 ns | `make check-clocks` |
| clk skew and insertion, slow | no target | 0.625 ns, 2.229 to 2.855 ns | `make check-clocks` |
| outline | 2:1, die area in the limits | die 2,668.32 x 1,334.34 um (2.000), core 1.995 | sign-off `goals`, `make check-floorplan` |
| utilization at placement | 52% | 52.8% | `make check-floorplan` |
| placed cells | about 31,000 | 45,877 without fill | sign-off `placement` |
| static IR drop | 27 mV per rail | 1.44 mV (VDD), 1.27 mV (VSS) | sign-off `ir` |
| power, slow corner | about 70 mW | 50.01 mW | sign-off `power` |
| scan chains flushed | 8 | 8 | `make check-scan` |
| four-state reset, no unknown control output | pass | pass | `make reset-x` |
| TopMetal2 wide-line spacing | 5 um over 50 um | no pair | `make check-tm2-final` |
| withdrawn macro shape | none | none | `make check-withdrawn-final` |
| antenna diode at every input gate | within 50 um | 203 gates, at most 43.2 um | `make check-input-diodes` |
| antennas, strict reading of the kit's deck | no marker | none | `make check-antenna-strict` |
| timing models against flat timing | 20 ps | 0.1 ps at inputs, 6.0 ps at outputs | `make views` |
| routing, antennas, LVS | clean | clean | sign-off `routing`, `antenna`, `lvs` |
| equivalence to synthesis and RTL | proved | proved, `scan_en` at 0 | sign-off `equiv`, `rtl` |
| DRC | no marker | no marker, 862 rules with the kit's extra rules; density not checked | sign-off `drc` |
| committed views | equal to the build | equal | sign-off `rebuilt` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed; 10 of 10 `make signoff` steps passed | route 16 |

### The 125 MHz grade so far

The grade's limits are the specification's with `clk` at 8.0 ns
(`signoff/varde_hlr_125.limits.toml`). No whole sign-off run of it exists yet. The
figures below are route 25's, built with the flow of commit 35d32c2 (run record
*Routes 18 to 25*), from `signoff run --only` with every check but DRC, and from the
own checks on the same build. Its routed layout is in `runs/varde_hlr_routed_125.png`.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, func and shift | 0 | -0.071 ns at 2 of 12,980 endpoints, +2.144 ns | sign-off `slack` (fails) |
| hold, slow and fast corners | 0 | +0.095 ns, +0.034 ns | sign-off `slack` |
| SRAM clock lead, slow corner | each macro's window (*Varde-HLR specification*) | all ten inside, 0.371 to 0.981 ns | `make check-clocks` |
| clk skew and insertion, slow | aim 0.30 ns | 0.664 ns (0.289 ns between the 1st and 99th percentile), 2.188 to 2.853 ns | `make check-clocks` |
| clock-pin slew, typical corner | 150 ps | 76.8 ps | sign-off `clocks` |
| placed cells | about 31,000 | 40,169 without fill | route 25's database |
| static IR drop | 27 mV per rail | 1.26 mV (VDD), 1.18 mV (VSS) | sign-off `ir` |
| power, slow corner | about 70 mW | 53.5 mW at 125 MHz | sign-off `power` |
| routing, antennas, LVS, equivalence, gate simulation | clean | clean | sign-off |
| DRC | no marker | not run | |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, and `rebuilt` and `record` until the release run | route 25 |

## Status

Release 1.0 is **signed off**. Route 16's sign-off run passed every check, with DRC
under the kit's extra rules and LVS, and every own check passed. The release run
passed with nothing open in `signoff/pending`.

A clean rebuild of commit 044328f on a slower machine failed DRC: the kit's latch-up
rules run flat on one thread and ran past sign-off's 180-minute time-out. Commit
35f968d triples every time-out (`patience = 3`) and changes no flow input. Route 17,
the whole `make signoff NUM_CORES=8` of commit 08efcf3 (that fix plus the grade's
locked limits, which it does not read), gave SIGNOFF PASS with 31 checks, DRC at
9,904 s (the latch-up part alone 9,373 s), and 10 of 10 steps passed (run record
*Route 17*).

The **125 MHz grade is not signed off**. The head of the repository builds it:
`clk` at 8.0 ns, the outline, macro rows and pin edges of release 1.0, a designed
`clk` tree with per-macro SRAM lead windows, two RTL changes that move no cycle
(run record *RTL changes after the freeze*) and synthesis mapped for delay. No whole
sign-off run of the grade exists yet, and these items stand open (`signoff/pending`
holds the sign-off rows):

- Setup at the slow corner in `func` misses by 0.071 ns on sign-off's timer (route
  25, `signoff run --only` of every check but DRC), at two of 12,980 endpoints: the
  resolver's entry select into the first step of the divider. Every other sign-off
  check that ran passed, except `rebuilt` and `record` below.
- DRC has not run on the grade's GDS, and no whole `make signoff` of it exists.
- The committed views and `runs/signoff.csv` are still release 1.0's, so `rebuilt`
  and `record` fail at the grade's limits until its release run writes them.
- The `clk` skew is 0.664 ns at the slow corner against the aim of 0.30 ns. Between
  the first and the last percentile of the registers it is 0.289 ns. The six select
  registers that are taken early on purpose and a few statistics cache registers on
  buffers of their own set the ends (run record *Routes 18 to 25*).

These items of release 1.0 stay open, and none of them fails a sign-off check:

- The block has 45,877 placed cells without fill, against the plan's estimate of
  about 31,000 (run record *First synthesis of the RTL*). The size check passes,
  since the limits plan 62,000 cells and allow 1.5 times that.
- Five mutants survive the bench (*Surviving mutants*, in `tb/`). On the grade's RTL
  the draw changed and a sixth survives (mutant 30, the fold's count sum), which the
  locked bench cannot be given a test for in this grade (run record *RTL changes
  after the freeze*).
- The block's GDS carries no fill, and the kit's density rules were not run on it
  (*Varde-HLR integration*, section Fill and density).
- The SRAM macros are black boxes to DRC and LVS, and the views were not run
  through a top-level router.

## Release

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 044328f | route 16, `make signoff NUM_CORES=8` and `make signoff-release` | SIGNOFF PASS under both, 10 of 10 steps |
| 1.0, longer time-outs | 08efcf3 | route 17, `make signoff NUM_CORES=8` | SIGNOFF PASS, 10 of 10 steps |
| 1.1 (125 MHz) | none yet | | not signed off |

To rebuild release 1.0, check out commit 08efcf3 into a clean folder beside the
locked limits and run `make signoff NUM_CORES=8`, then `make signoff-release`. It
builds the same design as 044328f, whose own configuration times DRC out on a machine
slower than route 16's. The whole run takes about 3.5 hours, most of it DRC, and the
latch-up part of DRC alone up to 3 hours on one thread. The flow repeats exactly at a
fixed thread count, so the views and figures equal the committed ones. Later commits
build the 125 MHz grade instead.

## Tools

The project needs the installed tools of its machine: Verilator, Icarus Verilog,
Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with its
Python module in `$PYTHON_EXE`, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`,
the sign-off command. Only its verdict SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants, the four-state reset simulation and its planted fault, the flow through global placement with its checks, the scan shift simulation, the TopMetal2 spacing check, the checks' fault tests (the strict antenna check's among them) and `signoff run --early` |
| `make -f tb/sim.mk sim` | all twelve testbench runs in Verilator, at the block's merge-queue depth of 4 |
| `make -f tb/sim.mk sim-matrix` | every run at merge-queue depths 4, 8 and 16 and three seeds |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/varde_hlr` |
| `make gds` | clock trees, antenna diodes, routing, the repair on extracted wires, filler cells and the GDS |
| `make views` | the hand-off views and their comparison with flat timing (*Varde-HLR integration*) |
| `make signoff NUM_CORES=8` | from the RTL to the GDS, the views, the full sign-off run and the own checks below; about 3.5 hours, most of it DRC |
| `make signoff-release` | the sign-off run under the release bars, on the same build |
| `make signoff-record` | a sign-off run that renews `runs/signoff.csv` after a change that moves the figures |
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
| flow check | `make ci` | the flow through global placement: unconstrained endpoints, constraints that match nothing, illegal macros and open supplies |

Flat timing across a hierarchy does not apply: the block is one level, so its
sign-off timing is already flat.
