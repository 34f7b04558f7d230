# Varde-HLR

Varde-HLR is the highlight reconstructor of a 1080p60 surgical endoscope video
processor. It labels the 8-connected clipped regions of each frame in one raster
pass, sums the colors around each region, resolves the labels in vertical
blanking, and rebuilds the clipped channels of the replayed frame from the
region's color ratios. It is one flat block, `varde_hlr`, in IHP SG13G2, with ten
single-port SRAM macros, AXI4-Stream video ports and an APB4 register file.

Release 1.0 runs at 117.5 MHz and is signed off. The 125 MHz speed grade is signed
off at commit 2518b99 (route 27), but that build moved 89 pins along their edges,
which the grade's plan does not allow, so it stands as a release candidate and not
as release 1.1. The head of this repository builds the grade with every pin at
release 1.0's place (route 30): it passes every sign-off check that has run, and DRC
and its whole `make signoff` have not run yet (section Status).

<img src="runs/varde_hlr_routed_125.png" width="640" alt="Routed layout of varde_hlr, 125 MHz grade, route 27">

The picture is the 125 MHz grade's routed layout, drawn from route 27's database by
`make routed-png`; release 1.0's is `runs/varde_hlr_routed.png`. The documents are
in `doc/`: the specification (*Varde-HLR specification*), the ports and registers
(*Varde-HLR interface*), the unit connections (*Varde-HLR units*), the integration
guide for the chip team (*Varde-HLR integration*) and the design review table
(*Varde-HLR design review*). Flow runs are recorded in `runs/`, with their table in
`runs/README.rst`.

## Targets

The 125 MHz grade's limits are the specification's with `clk` at 8.0 ns
(`signoff/varde_hlr_125.limits.toml`). Route 27 is the whole `make signoff NUM_CORES=8
RECORD=1` of commit 2518b99 from a clean checkout beside the locked limits, and
`make signoff-release` on the same build (run record *Routes 26 to 30*). Route 30 is
the head's layout (commit cdc5d3b's flow), checked by `signoff run --only` with every
check but DRC. Release 1.0 is commit 044328f, signed off by route 16 at 8.51 ns (run
record *Routes 15 and 16*). Each column's figures are that run's.

| target | limit | grade, route 27 (2518b99) | grade, route 30 (head) | 1.0, route 16 | source |
|---|---|---|---|---|---|
| pass-1 latency | at most 5 cycles | 4 | 4 | 4 | bench `workload`, `p1_latency_max` |
| pass-2 latency | at most 8 cycles | 7 | 7 | 7 | bench `workload`, `p2_latency_max` |
| lines late at 1080p60 | 0 | 0 | 0 | 0 | bench `workload`, `late_lines` |
| resolver, 511 labels | 20,000 cycles | 10,226 | 10,226 | 10,226 | bench `labels511` |
| RTL line and branch coverage | 90% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.1% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 93.3%, 80% | 93.3%, 80% | 96.7%, 80% | sign-off `mutants` |
| setup, slow corner, func and shift | 0 | +0.071 ns, +2.007 ns | +0.076 ns, +1.468 ns | +0.185 ns, +2.300 ns | sign-off `slack` |
| hold, fast corner, func and shift | 0 | +0.033 ns, +0.033 ns | +0.044 ns, +0.044 ns | +0.041 ns, +0.041 ns | sign-off `slack` |
| slew, load, fanout | Liberty's | no miss | no miss | no miss | sign-off `electrical` |
| clock-pin slew, typical corner | 150 ps | 77 ps | 128 ps | 83 ps | sign-off `clocks` |
| SRAM clock lead, slow corner | grade: each macro's window; 1.0: 0.6 to 0.8 ns | all inside, 0.371 to 0.981 ns | all inside, 0.357 to 1.046 ns | 0.625 to 0.754 ns | `make check-clocks` |
| clk skew and insertion, slow | grade: aim 0.30 ns | 0.664 ns, 2.188 to 2.852 ns | 0.785 ns, 2.186 to 2.971 ns | 0.625 ns, 2.229 to 2.855 ns | `make check-clocks` |
| outline | 2:1, die area in the limits | die 2,668.32 x 1,334.34 um (2.000), core 1.995 | the same | the same | sign-off `goals`, `make check-floorplan` |
| utilization at placement | 52% | 53.3% | 53.3% | 52.8% | `make check-floorplan` |
| pins | grade: release 1.0's places | 89 moved along their edges | at release 1.0's places | | *Varde-HLR integration*, pin step |
| placed cells | about 31,000 | 40,169 without fill | 40,230 without fill | 45,877 without fill | sign-off `placement` |
| static IR drop | 27 mV per rail | 1.26 mV (VDD), 1.18 mV (VSS) | 1.25 mV, 1.23 mV | 1.44 mV, 1.27 mV | sign-off `ir` |
| power, slow corner | about 70 mW | 53.49 mW at 125 MHz | 52.65 mW at 125 MHz | 50.01 mW at 117.5 MHz | sign-off `power` |
| scan chains flushed | 8 | 8 | 8 | 8 | `make check-scan` |
| four-state reset, no unknown control output | pass | pass | not run | pass | `make reset-x` |
| TopMetal2 wide-line spacing | 5 um over 50 um | no pair | not run | no pair | `make check-tm2-final` |
| withdrawn macro shape | none | none | not run | none | `make check-withdrawn-final` |
| antenna diode at every input gate | within 50 um | 203 gates, at most 47.3 um | 203 gates, at most 41.3 um | 203 gates, at most 43.2 um | `make check-input-diodes` |
| antennas, strict reading of the kit's deck | no marker | none | not run | none | `make check-antenna-strict` |
| timing models against flat timing | 20 ps | 0.1 ps at inputs, 5.4 ps at outputs | 0.1 ps, 4.7 ps | 0.1 ps, 6.0 ps | `make views` |
| routing, antennas, LVS | clean | clean | clean | clean | sign-off `routing`, `antenna`, `lvs` |
| equivalence to synthesis and RTL | proved | proved, `scan_en` at 0 | proved, `scan_en` at 0 | proved, `scan_en` at 0 | sign-off `equiv`, `rtl` |
| DRC | no marker | no marker, 862 rules with the kit's extra rules (8,547 s); density not checked | not run | no marker, 862 rules with the kit's extra rules; density not checked | sign-off `drc` |
| committed views | equal to the build | equal | equal | equal | sign-off `rebuilt` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`record` written, not compared); release bars passed, 31 checks; 10 of 10 `make signoff` steps passed | SIGNOFF PARTIAL, 29 checks passed, DRC not run | SIGNOFF PASS, 31 checks; release bars passed; 10 of 10 `make signoff` steps passed | route 27, route 30, route 16 |

## Status

Release 1.0 is **signed off** at 117.5 MHz (route 16, commit 044328f). A clean rebuild
of that commit on a slower machine timed out in DRC; commit 08efcf3 triples every
time-out and rebuilds it (route 17, run record *Route 17*).

The **125 MHz grade is not released**. Commit 2518b99 is signed off at the grade's
limits: route 27's whole run gave SIGNOFF PASS with 30 checks, DRC under the kit's
extra rules included, every own check passed, and its release run on the same build
passed with 31 checks. Its layout has a designed `clk` tree with per-macro SRAM lead
windows, two RTL changes that move no cycle (run record *RTL changes after the
freeze*), synthesis mapped for delay, and repair rounds on the extracted wires after
routing, which took route 25's last miss of 0.071 ns to
+0.071 ns. But the pin placer moved 89 pins along their edges against release 1.0's
abstract: the 72 bits of `m_rgb_tdata` by 60.48 um and four `m_rgb_*` controls by 24
to 33 um on the east edge, and 13 APB and stream controls by up to 16 um
(*Varde-HLR integration*, section Outline and pins). The grade's plan allows a pin to
move along its edge only where a record shows that its place limits the tree or a
port budget, and none does.

The head of the repository places every pin from release 1.0's abstract (`make
pin-table`), checks them after the pin step, and has a planted-fault test (`make
test-pins`). With the pins there, the repair rounds missed by 0.031 and 0.049 ns
(routes 28 and 29), and taking `u_st0`'s read registers early closed the layout at
+0.076 ns (route 30). Its views and figures are committed. Open on the head:

- DRC, the strict antenna check, the TopMetal2 and withdrawn-shape checks, the
  four-state reset simulation and the whole `make signoff` have not run on route
  30's layout, so there is no release 1.1 yet. The whole run takes about 3.5 hours.
- Route 30's `clk` spread is 0.785 ns at the slow corner and its clock-pin slew
  128 ps (limit 150 ps), both wider than route 27's.

These items stand open for the grade, and none of them fails a sign-off check:

- The `clk` skew is 0.664 ns at the slow corner on route 27 (0.785 ns on route 30)
  against the aim of 0.30 ns. Between the first and the last percentile of the
  registers it is 0.289 ns on route 27. The select registers taken early on purpose
  and a few statistics cache registers on buffers of their own set the ends (run
  records *Routes 18 to 25* and *Routes 26 to 30*).
- The block has 40,169 placed cells without fill, against the plan's estimate of
  about 31,000 (run record *First synthesis of the RTL*). The size check passes,
  since the limits plan 62,000 cells and allow 1.5 times that.
- Five mutants survive release 1.0's bench (*Surviving mutants*, in `tb/`). On the
  grade's RTL the draw changed and a sixth survives (mutant 30, the fold's count
  sum), which the locked bench could not be given a test for in this grade (run
  record *RTL changes after the freeze*).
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
| 1.1 (125 MHz) | none yet | route 30 (head), `signoff run --only` of every check but DRC | SIGNOFF PARTIAL, 29 checks passed; no whole run |

To rebuild a release, check out its commit into a clean folder beside the locked
limits and run `make signoff NUM_CORES=8`, then `make signoff-release`. For release
1.0 take commit 08efcf3: it builds the same design as 044328f, whose own
configuration times DRC out on a machine slower than route 16's. The whole run takes
about 3.5 hours, most of it DRC, and the latch-up part of DRC alone up to 3 hours on
one thread. The flow repeats exactly at a fixed thread count, so the views and
figures equal the committed ones.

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
| `make signoff NUM_CORES=8` | from the RTL to the GDS, the views, the full sign-off run and the own checks below; about 3.5 hours, most of it DRC; `RECORD=1` renews `runs/signoff.csv` from the run |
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
