Flow runs
=========

Each run of the block flow that decided something has a record here. The databases and
reports stay in ``build/varde_hlr`` (``build/flow_scratch`` for the scratch top) and are
rebuilt by the make targets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 40 20

   * - Run
     - Design
     - Stage
     - Result
     - Record
   * - scratch 1
     - scratch top
     - placement
     - The flow runs end to end on a small top with the real ports and macros.
       The first CI run found 676 open supply pins on port buffers.
     - `flow_check_supplies.rst <flow_check_supplies.rst>`_
   * - synthesis 1
     - RTL, depth 8
     - synthesis
     - 48,960 cells, 37,653 without buffers, 6,426 flops; 36,189 at depth 4
       and 40,360 at depth 16.
     - `synth_first.rst <synth_first.rst>`_
   * - placement 1, 2
     - RTL, depth 8
     - placement
     - -8.22 and -9.23 ns at the slow corner without timing repair; scan
       enables unbuffered under case analysis.
     - `place_timing.rst <place_timing.rst>`_
   * - grid 1
     - RTL, depth 8
     - placement
     - Metal5 straps in the rail grid stranded the rails below them, 376 mV
       of drop; in a grid of their own, 5.7 mV.
     - `pdn_metal5.rst <pdn_metal5.rst>`_
   * - placement 3 to 6
     - RTL, depth 8
     - placement
     - Setup repair at placement and after legalization: +0.003 to +0.008 ns.
     - `place_timing.rst <place_timing.rst>`_
   * - placement 7
     - RTL, depth 8
     - placement
     - Shared tie cells: 5,754 fewer cells, timing unchanged within the spread.
     - `ties.rst <ties.rst>`_
   * - placement 8, 9
     - RTL, depth 8
     - placement
     - Timing-driven global placement: +0.021 ns at the slow corner, TNS 0,
       43,305 cells, 52.7% utilization, 8 scan chains, 7.9 mV of static drop.
     - `place_timing.rst <place_timing.rst>`_,
       `floorplan.rst <floorplan.rst>`_,
       `varde_hlr_placed.png <varde_hlr_placed.png>`_
   * - scan and clocks 1
     - RTL, first flow tree
     - clock tree
     - Every chain flushed in simulation; SRAM leads 0.635 to 1.018 ns at the
       slow corner, ``u_eq0`` over the window; clock slew within Liberty's limits.
     - `scan_clock_checks.rst <scan_clock_checks.rst>`_
   * - tree trials 1 to 6
     - RTL, depth 8
     - clock tree
     - SRAM clocks on buffer chains from earlier tree nets: all ten leads in
       0.63 to 0.77 ns at the slow corner once a missed chain is resized.
     - `clock_route.rst <clock_route.rst>`_
   * - route 1 to 4
     - RTL, depth 4
     - GDS
     - Routed with no violation; +0.171 ns setup, hold met at both corners,
       641 hold buffers; three SRAM leads under 0.6 ns after extraction.
     - `clock_route.rst <clock_route.rst>`_,
       `varde_hlr_routed.png <varde_hlr_routed.png>`_
   * - sign-off 1
     - RTL, depth 4
     - GDS
     - Full sign-off of route 4: setup -0.192 ns at the slow corner, slew,
       load, fanout and clock slew, structure and crossings fail; LVS, routing,
       antenna, IR and equivalence pass; DRC was still running.
     - `signoff_full.rst <signoff_full.rst>`_
   * - route 5
     - RTL, depth 4
     - GDS, sign-off in part
     - Wires estimated at sign-off's corners: setup +0.182 ns and hold +0.002 ns
       at sign-off; four SRAM input slews, 12 unbuffered test ports and one
       clock pin at 152 ps remain.
     - `route5.rst <route5.rst>`_
   * - route 6
     - RTL, depth 4, frozen outline
     - global route (failed)
     - Repair at global route ended at -0.241 ns and the incremental routing
       stopped with congestion (GRT-0116).
     - `route5.rst <route5.rst>`_
   * - repair trial 1
     - route 5, routed
     - detailed route
     - Repair on extracted wires: the four slews gone, hold +0.014 to +0.04 ns,
       no router violation.
     - `route5.rst <route5.rst>`_
   * - route 7
     - RTL at 7522941, frozen outline
     - GDS, full sign-off, own checks
     - ``make signoff`` from a clean checkout of 9b105bf: every sign-off item
       passed, DRC and LVS included, setup +0.118 ns and hold +0.025 ns, SRAM
       leads 0.608 to 0.751 ns; four stale pending rows failed the verdict.
     - `route7.rst <route7.rst>`_
   * - route 8
     - RTL at 7522941, input diodes
     - GDS, views, sign-off but DRC
     - Clean build of 411f089: 203 input diodes; the views and figures that
       route 9 is held to; 27 checks passed, setup +0.075 ns, hold +0.026 ns.
     - `route9.rst <route9.rst>`_
   * - route 9
     - RTL at 7522941, input diodes
     - GDS, full sign-off, release bars, own checks
     - ``make signoff`` of 3259c79 beside the locked limits: SIGNOFF PASS with
       lock, rebuilt and record passing, and the release bars passed on the same
       build; ``check-input-diodes`` failed at one gate, 52.2 um from its diode.
     - `route9.rst <route9.rst>`_
   * - route 10
     - RTL at 7522941, diode follows repair
     - GDS, views, sign-off with ``--only``
     - Route 8's build rebuilt from global routing with the diode moved:
       ``check-input-diodes`` passed, models renewed; every sign-off check passed with ``--only``, DRC with the extra rules included.
     - `route9.rst <route9.rst>`_
   * - route 11
     - RTL at 7522941, input diodes
     - GDS, full sign-off, release bars, own checks
     - ``make signoff`` of ab41d7f beside the locked limits: SIGNOFF PASS, 31
       checks, all 9 own steps passed; the release bars passed on the same build.
       A strict antenna reading of route 10's GDS then marked two SRAM inputs.
     - `route11.rst <route11.rst>`_
   * - route 12
     - RTL at 7522941, SRAM pin diodes, TopMetal2 lanes
     - GDS, views, sign-off but DRC, own checks
     - Clean build of fb7e7fa: 522 SRAM pin diodes, no strict antenna marker, own
       checks passed; one SRAM output at 133.7 fF from a buffer placed at the
       macro's origin.
     - `route11.rst <route11.rst>`_
   * - route 13
     - RTL at 7522941, buffer at the driver's pin
     - GDS, views, sign-off but DRC, own checks
     - Clean build of 7439ef2: the same but one SRAM output at 64.16 fF against 64
       after the repair's rerouting.
     - `route11.rst <route11.rst>`_
   * - route 14
     - RTL at 7522941, repair rounds after routing
     - GDS, views, release bars, own checks
     - Route 13's build from detailed routing with 9363b43: no strict antenna
       marker, own checks passed, the release bars passed (DRC without the extra
       rules); setup +0.185 ns, hold +0.041 ns.
     - `route11.rst <route11.rst>`_,
       `varde_hlr_routed.png <varde_hlr_routed.png>`_
   * - route 15
     - RTL at 7522941, repair rounds after routing
     - GDS, full sign-off, own checks
     - ``make signoff`` of afc73aa beside the locked limits: SIGNOFF PASS, 31
       checks, DRC with the extra rules, all 10 steps passed.
     - `route15.rst <route15.rst>`_
   * - route 16
     - RTL at 7522941, comments rewritten
     - GDS, full sign-off, release bars, own checks
     - ``make signoff`` of 044328f, beside route 15: the same DEF and figures,
       SIGNOFF PASS, all 10 steps passed, and the release bars passed on the same
       build. Release 1.0.
     - `route15.rst <route15.rst>`_
   * - route 17
     - RTL at 7522941, longer time-outs
     - GDS, full sign-off, own checks
     - ``make signoff`` of 08efcf3 (``patience = 3``) beside the locked limits:
       SIGNOFF PASS, 31 checks, DRC 9,904 s with the latch-up part at 9,373 s, all 10 steps passed. Its layout timed at 8.0 ns is where the 125 MHz grade starts.
     - `route17.rst <route17.rst>`_
   * - route 18
     - RTL at 7522941, ``clk`` at 8.0 ns
     - detailed routing (stopped)
     - Release 1.0's flow at 8.0 ns: -0.251 ns extracted; the repair after routing
       stopped on an escaped register name.
     - `route18.rst <route18.rst>`_
   * - routes 19 to 22
     - RTL at 64bd2b0, designed tree
     - detailed routing
     - Per-macro lead windows, ratio band trunk, balanced tree, delay chains
       removed: from -0.273 to -0.122 ns on the flow's extraction, only the
       accumulator failing. Route 20 was stopped, and route 22's router crashed
       after chains were removed on the routed design.
     - `route18.rst <route18.rst>`_
   * - route 23
     - RTL at 64bd2b0, delay mapping
     - detailed routing
     - Synthesis mapped for delay: -0.035 ns on the flow's extraction, one
       endpoint; the accumulator at +0.119 ns.
     - `route18.rst <route18.rst>`_
   * - route 24
     - RTL at 64bd2b0, delay mapping, selects early
     - detailed routing (stopped)
     - No buffer move after the tree stage: the entry select's path 0.4 ns slower,
       -0.286 ns before the repair after routing.
     - `route18.rst <route18.rst>`_
   * - route 25
     - RTL at 64bd2b0, delay mapping, selects early
     - GDS, sign-off without DRC, own checks
     - ``signoff run --only`` of every check but DRC: setup -0.071 ns at 2 of
       12,980 endpoints (entry select into the divider), every other check but
       ``rebuilt`` and ``record`` passed; all SRAM leads in their windows.
     - `route18.rst <route18.rst>`_
   * - route 26
     - RTL at 64bd2b0, repair rounds after routing
     - GDS, views, sign-off without DRC
     - Three repair rounds on the re-extracted wires took setup from -0.071 to
       +0.071 ns; views committed, ``--record`` wrote the grade's figures.
     - `route26.rst <route26.rst>`_
   * - route 27
     - the same, commit 2518b99
     - GDS, full sign-off, own checks, release bars
     - ``make signoff NUM_CORES=8 RECORD=1`` beside the locked limits, and
       ``make signoff-release``: SIGNOFF PASS under both, DRC 8,547 s, all 10 steps
       passed. 89 pins moved along their edges, so 2518b99 is a candidate, not
       release 1.1.
     - `route26.rst <route26.rst>`_
   * - route 28
     - the same, pins at release 1.0's places
     - GDS, views
     - Every pin from release 1.0's abstract; the placement moved with them and
       the repair rounds ended at -0.031 ns on the statistics fold.
     - `route26.rst <route26.rst>`_
   * - route 29
     - route 28, rounds to 0.12 ns
     - GDS, views
     - The rounds reached at most +0.077 ns before routing and did not converge:
       -0.049 ns.
     - `route26.rst <route26.rst>`_
   * - route 30
     - route 28, ``u_st0``'s read registers early
     - GDS, views, sign-off without DRC
     - 44 of 64 read registers on an earlier buffer: +0.076 ns after three rounds,
       29 sign-off checks passed; views and figures committed (cdc5d3b).
     - `route26.rst <route26.rst>`_
   * - route 31
     - the same, commit d4fa9d1
     - GDS, full sign-off, own checks, release bars
     - ``make signoff NUM_CORES=8 RECORD=1`` beside the locked limits, and
       ``make signoff-release``: the same DEF as route 30, SIGNOFF PASS under both,
       DRC 10,396 s, all 10 steps passed. Release 1.1.
     - `route31.rst <route31.rst>`_
   * - synthesis, depths
     - RTL of commit 5aa620d, depths 4, 8 and 16
     - synthesis
     - ``make depth-counts``: 30,640, 31,252 and 32,240 cells without ABC buffers;
       depth 8 is built.
     - `route32.rst <route32.rst>`_
   * - route 32
     - statistics with a shift a channel and dithered rounding, merge queue 8 deep,
       commits 5aa620d and 625334b
     - GDS, full sign-off, own checks, release bars
     - ``make signoff NUM_CORES=8 RECORD=1`` beside the locked limits on a new
       machine, and ``make signoff-release``: +0.075 ns after two repair rounds,
       SIGNOFF PASS under both, DRC 13,097 s; ``check-antenna-strict`` failed on one net (200.5
       against 200), the other 10 of 11 steps passed. Release 1.2, not signed off.
     - `route32.rst <route32.rst>`_
   * - route 33
     - route 32's layout and the antenna diode ECO stage, commits 035fcb9 and
       9ffe594
     - ECO, GDS, full sign-off, own checks, release bars
     - ``make eco``: one diode on ``net23072``, 0 routing violations, the strict
       reading clean; ``make signoff NUM_CORES=8`` and ``make signoff-release`` on
       route 32's build: +0.076 ns, SIGNOFF PASS under both, DRC 7,706 s, all 11 steps
       passed; a fresh clone rebuilt the same DEF and views. Release 1.3.
     - `route33.rst <route33.rst>`_,
       `varde_hlr_routed_125.png <varde_hlr_routed_125.png>`_

Clock tree to GDS
-----------------

Setup is the slow corner's, hold the slow and fast corners'; each stage's figures come
from the flow's own report (placement parasitics after the tree, global-route ones at
global route, extracted at the end). DRC is the router's count at the end of detailed
routing; area is the final cell area without fill, utilization over the core.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 16 10 8 20

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - route 1
     - global route (stopped)
     - +0.048 at the tree
     - 0
     - +0.164, +0.051
     - n/a
     - n/a
     - n/a
   * - route 2
     - detailed route (stopped)
     - -0.008 at global route
     - -0.008
     - +0.194, +0.050
     - 0
     - n/a
     - n/a
   * - route 3
     - GDS
     - +0.171
     - 0
     - +0.178, +0.039
     - 0
     - 0
     - 1.80 mm2 with macros, 55%
   * - route 4
     - GDS, sign-off
     - +0.171
     - 0
     - +0.114, +0.039
     - 0
     - 0
     - 1.80 mm2 with macros, 55%
   * - route 5
     - GDS, sign-off in part
     - +0.182 (sign-off)
     - 0
     - +0.150, +0.002 (sign-off)
     - 0
     - 0
     - 1.80 mm2 with macros, 55.1%
   * - route 6
     - global route (failed)
     - -0.241 at global route
     - -25.7
     - n/a
     - congestion after repair
     - n/a
     - n/a
   * - route 7
     - GDS, full sign-off
     - +0.118 (sign-off)
     - 0
     - +0.162, +0.025 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.1%
   * - route 8
     - GDS, sign-off but DRC
     - +0.075 (sign-off)
     - 0
     - +0.163, +0.026 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 9
     - GDS, full sign-off
     - +0.075 (sign-off)
     - 0
     - +0.163, +0.026 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 10
     - GDS, sign-off with --only
     - +0.075 (sign-off)
     - 0
     - +0.163, +0.026 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 11
     - GDS, full sign-off
     - +0.075 (sign-off)
     - 0
     - +0.163, +0.026 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 12
     - GDS, sign-off but DRC
     - +0.185 (sign-off)
     - 0
     - +0.162, +0.038 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 13
     - GDS, sign-off but DRC
     - +0.185 (sign-off)
     - 0
     - not kept, +0.037 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 14
     - GDS, release bars
     - +0.185 (sign-off)
     - 0
     - +0.162, +0.041 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 15
     - GDS, full sign-off
     - +0.185 (sign-off)
     - 0
     - +0.162, +0.041 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 16
     - GDS, full sign-off, release bars
     - +0.185 (sign-off)
     - 0
     - +0.162, +0.041 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 17
     - GDS, full sign-off
     - +0.185 (sign-off)
     - 0
     - +0.162, +0.041 (sign-off)
     - 0
     - 0
     - 1.81 mm2 with macros, 55.2%
   * - route 18 (8.0 ns)
     - detailed routing (stopped in the repair)
     - -0.171 at the tree, -0.251 extracted
     - -13.4, -8.2
     - n/a
     - 0
     - n/a
     - n/a
   * - route 19 (8.0 ns)
     - detailed routing
     - -0.568 at the tree, -0.273 extracted after repair
     - -48.8, -15.9 before repair
     - +0.131, -0.014 before repair
     - 0
     - 0
     - 1.82 mm2 with macros, 56%
   * - route 20 (8.0 ns)
     - detailed routing (stopped)
     - -0.311 at the tree
     - -9.8
     - +0.140, +0.051
     - n/a
     - n/a
     - n/a
   * - route 21 (8.0 ns)
     - detailed routing
     - -0.095 at the tree, -0.122 extracted after repair
     - -2.8, -6.2 before repair
     - +0.060, -0.039 before repair
     - 0
     - 0
     - 1.82 mm2 with macros, 55%
   * - route 22 (8.0 ns)
     - detailed routing (router crashed in the repair)
     - -0.129 at the tree, -0.814 extracted before repair
     - -3.2, -13.7
     - +0.024, -0.066 before repair
     - 0
     - n/a
     - n/a
   * - route 23 (8.0 ns)
     - detailed routing
     - -0.167 at the tree, -0.035 extracted after repair
     - -7.2, -0.2 before repair
     - +0.068, +0.004 before repair
     - 0
     - 0
     - 1.83 mm2 with macros, 56%
   * - route 24 (8.0 ns)
     - detailed routing (stopped)
     - -0.167 at the tree, -0.286 extracted before repair
     - -7.2, -1.2
     - +0.064, +0.001 before repair
     - 0
     - n/a
     - n/a
   * - route 25 (8.0 ns)
     - GDS, sign-off without DRC
     - -0.071 (sign-off)
     - -0.131 (sign-off)
     - +0.095, +0.034 (sign-off)
     - 0
     - 0
     - 1.83 mm2 with macros, 56%
   * - route 26, 27 (8.0 ns)
     - GDS, full sign-off
     - +0.071 (sign-off)
     - 0
     - +0.095, +0.033 (sign-off)
     - 0
     - 0
     - 1.83 mm2 with macros, 55.9%
   * - route 28 (8.0 ns)
     - GDS, views
     - -0.272 at the tree, -0.031 extracted after repair
     - -16.5, -0.03
     - +0.154, +0.041 extracted
     - 0
     - 0
     - n/a
   * - route 29 (8.0 ns)
     - GDS, views
     - -0.049 extracted after repair
     - -0.14
     - +0.155, +0.041 extracted
     - 0
     - 0
     - n/a
   * - route 30 (8.0 ns)
     - GDS, sign-off without DRC
     - -0.247 at the tree, +0.076 (sign-off)
     - -13.5, 0
     - +0.151, +0.044 (sign-off)
     - 0
     - 0
     - 1.83 mm2 with macros, 55.9%
   * - route 31 (8.0 ns)
     - GDS, full sign-off, release bars
     - +0.076 (sign-off)
     - 0
     - +0.151, +0.044 (sign-off)
     - 0
     - 0
     - 1.83 mm2 with macros, 55.9%
   * - route 32 (8.0 ns)
     - GDS, full sign-off, release bars
     - +0.075 (sign-off)
     - 0
     - +0.123, +0.033 (sign-off)
     - 0
     - 0
     - 1.86 mm2 with macros, 56.9%
   * - route 33 (8.0 ns)
     - ECO, GDS, full sign-off, release bars
     - +0.076 (sign-off)
     - 0
     - +0.124, +0.034 (sign-off)
     - 0
     - 0
     - 1.86 mm2 with macros, 56.9%
