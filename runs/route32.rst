Route 32: release 1.2
=====================

Route 32 is the whole ``make signoff NUM_CORES=8 RECORD=1`` of commit 625334b in a
fresh clone beside the locked limits, with ``build/`` an empty folder on a new machine,
followed by ``make signoff-release`` on the same build. Commit 625334b mends two faults
of releases 1.0 and 1.1 and is release 1.2. Its RTL, flow and constraints equal those
of commit 5aa620d, from which the flow was first run in the same clone; the commits
between them change only the bench, the documents, the Makefile and the committed views.

Cause and fix
-------------

Border sums drifted on large regions. Every update was aligned to the entry's shared
exponent and rounded half up, so with a steady border color each rounding had the same
sign, and the dimmest channel, which is the ratio's reference, drifted with the number
of updates instead of staying at the mantissa's precision. A 512 x 400 region of
102,144 single samples of (600, 300, 100) read R/B 18,045 for the sums' 12,288. Each
channel now has a 5-bit code over a 15-bit fraction behind a hidden bit (16 significant
bits and a shift of its own), and every alignment and halving rounds with a dither word
from an xorshift generator that steps once per update in pass 1 and once per folded child
in the resolver. The update loop keeps its depth, because the dither carries for every
code are formed a cycle ahead from the registered update, as the rounding bit was.

At merge-queue depth 4 a clipped beat held its merge reservation for about five cycles
and a merge bundle for about eight, so four reservations held clipped rows without
merges to 0.80 beats per cycle and a line of merges within one set to 2.0 cycles a
merge. The block is now built at depth 8, the planned depth. Depth 6 is the smallest
that takes both at full rate.

======================================================== ===================== =====================
bench figure                                             release 1.1 RTL       release 1.2 RTL
======================================================== ===================== =====================
512 x 400, (600, 300, 100): R/B, G/B (12,288, 6,144)     18,045, 8,612         12,224, 6,124
512 x 120, (600, 300, 100): R/B, G/B (12,288, 6,144)     10,656, 5,464         12,280, 6,140
512 x 48, (700, 250, 40): G/B (12,800)                   13,626                12,794
256 x 2047 comb, 64 teeth: G/B after the fold (25,600)   23,325                25,600
clipped rows 0 to 3 of 512 x 8: stall cycles             256 (depth 4)         0 (depth 8)
row of 499 merges within one set (749.5 cycles)          1,000 (depth 4)       749 (depth 8)
======================================================== ===================== =====================

The figures are ``+test=border_drift`` and ``+test=merge_rate`` of the bench, on the
release 1.1 RTL at its depth of 4 and on commit 625334b. A review of the new
arithmetic then built a 1920 x 1080 frame whose blue border values follow the dither
sequence and read R/B 2.9% off. Dithered rounding meets 2% in a statistical sense only,
and the specification says so (*Varde-HLR design review*, section Statistics arithmetic
and merge-queue depth).

Flow
----

The synthesized netlist has 44,254 cells, 31,237 without buffers and ties, and 6,476
flops (release 1.1: 6,223). The floorplan step estimated 53.5% at placement, and
``make check-floorplan`` read 54.3% on the placed database, inside the band of 44 to
55%. The tree step took all 70 select registers early. The flow's own timing lines
(slow corner setup, fast corner hold):

=============================== ============= ============
stage                           setup WNS     hold WNS
=============================== ============= ============
clock tree                      +0.061 ns     +0.049 ns
global route (no overflow)      -0.016 ns     +0.050 ns
routed, extracted               -0.196 ns     +0.027 ns
repair, first pass (14 cells)   +0.075 ns     +0.042 ns
repair, round 2                 +0.075 ns     +0.042 ns
=============================== ============= ============

Detailed routing ended with no violation. The repair after routing moved no input
diode, and every diode stands within 47.9 um of its gate. 574 hold delay cells stand
in the final DEF, two of them on ``u_st1``'s ``A_DIN``.

Sign-off
--------

The whole run's sign-off printed every check as passed and ended::

    PASS  lvs          12 of 12 items passed, 965 s
    PASS  drc          3 of 3 items passed, 13097 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS varde_hlr_125: 30 passed; not applicable: frozen, levels, faults, record

DRC ran 862 rules, the kit's extra rules included, and found no marker. The latch-up
part (``extra4``) ran from 10:55 to 14:23 UTC, about 208 minutes on one thread, against
164 on route 31, with the release run, the record run, a CI rehearsal and the own checks
sharing the machine. The figures that the run wrote equal those of the record run below,
so ``runs/signoff.csv`` came out the same. ``make signoff`` then ran its own steps, of
which ``check-antenna-strict`` failed (section Own checks).

``make signoff-release`` ran on the same build once the views were written, while the
whole run's DRC was going. With ``signoff/pending`` empty, it printed every check as
passed and ended::

    PASS  lvs          12 of 12 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr_125: 31 passed; not applicable: frozen, levels, faults

Its record check compared the figures that ``make signoff-record`` (every check but DRC,
on the same build) had written to ``runs/signoff.csv``: setup +0.0749 ns, hold
+0.0329 ns, 54.64 mW, 44,254 synthesized cells. That record run failed only its
``rebuilt`` check, which ran while the whole run's views step had the views removed for
rewriting, and the release run and the whole run passed it.

Own checks
----------

The own checks ran on the same build beside the whole run, and again as its own steps,
with the same results:

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, models within 4.0 ps of flat timing
``sim-extra``                    pass, ``border_drift`` and ``merge_rate`` at depth 8
``reset-x``                      pass
``check-scan``                   pass, 8 chains flushed
``check-clocks``                 pass, every SRAM lead in its window at both corners
``check-tm2-final``              pass, no pair
``check-floorplan``              pass, 54.3% at placement, 363 pins on their sides
``check-withdrawn-final``        pass
``check-input-diodes``           pass, every diode within 47.9 um of its gate
``check-antenna-strict``         **fail**, 8 markers on 2 gate shapes, 31 rules run
================================ ==========================================================

The strict antenna reading found one net over its limit, which signoff's ``antenna``
check and the kit's deck pass::

    FAIL antenna_strict gate shape at (2548.8, 689.1) um: cumulative ratio 200.5 against 200 (Ant.b_Metal4)
    FAIL antenna_strict gate shape at (2548.8, 690.7) um: cumulative ratio 200.5 against 200 (Ant.b_Metal4)
    antenna_strict: 8 markers on 2 gate shapes, 31 rules run

Both shapes are the input ``A`` of ``place23073``, an ``sg13g2_buf_2`` of placement
repair near the east edge, on net ``net23072`` with eight pins. The reading counts the
driver's diffusion at a layer only where the metals up to that layer join it, which
the router's check and the kit's deck do not. How the net's wires reach its driver was
not traced. The miss stands in ``signoff/pending``.

A trial ECO on a copy of route 32's final database placed an ``sg13g2_antennanp`` on
that net 2.6 um from the gate, at (2549.28, 687.96) um in place of two filler cells
(with one ``sg13g2_fill_1`` for the rest of the gap), and routed the net again
(``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``,
which ended with no violation; ``check_antennas`` found none). Its GDS, streamed from
the new DEF with the flow's KLayout script, gave::

    antenna_strict: 0 markers on 0 gate shapes, 31 rules run
    antenna_strict: PASS

The ECO'd layout was not timed, checked for DRC or LVS, or signed off, and the trial
script is not in the repository. A scripted ECO stage of the flow that takes the gate
from the strict reading's report is the next step.

Release 1.1 against release 1.2
-------------------------------

Slack is sign-off's, in ns, per mode and corner. Skew, insertion and leads are ``make
check-clocks`` (late arrival of the rising edge, derates included) on the flow's
extraction.

=================================== ========================= =========================
figure                              release 1.1 (route 31)    release 1.2 (route 32)
=================================== ========================= =========================
setup, func, slow / typ / fast      +0.076 / +1.501 / +2.196  +0.075 / +1.523 / +2.215
setup, shift, slow / typ / fast     +1.468 / +4.006 / +5.429  +1.854 / +4.201 / +5.517
hold, func, slow / typ / fast       +0.151 / +0.086 / +0.044  +0.123 / +0.079 / +0.033
hold, shift, slow / typ / fast      +0.151 / +0.086 / +0.044  +0.123 / +0.079 / +0.033
clk skew, slow and fast             0.785, 0.393 ns           0.722, 0.377 ns
clk insertion, slow                 2.186 to 2.971 ns         2.165 to 2.887 ns
clk insertion, fast                 0.981 to 1.374 ns         0.991 to 1.368 ns
SRAM leads, slow                    0.357 to 1.046 ns         0.373 to 1.059 ns
SRAM leads, fast                    0.159 to 0.476 ns         0.159 to 0.485 ns
hold delay cells                    566, 3 at a macro input   574, 2 at a macro input
placed cells, no fill or macros     40,230                    41,927
cell area, no macros                820,649 um2               853,681 um2
power, slow corner, workload        52.65 mW                  54.64 mW
static IR drop, VDD and VSS         1.23, 1.25 mV             1.26, 1.54 mV
wire length, vias                   2.82 m, 310,005           2.99 m, 324,948
clock-pin slew, typical             128 ps                    80 ps
=================================== ========================= =========================

SRAM leads at 8.0 ns
--------------------

``make check-clocks`` on route 32's database, slow corner, in ns: each macro's lead
over the mean register arrival (2.523 ns) against its window, with the setup and hold
slack of its reads and inputs. The fast lead is the same check at the fast corner,
inside 0.10 to 1.50 ns.

========================== ====== ============== ====== ====== ====== ====== ======
macro                      lead   window         read   input  read   input  lead,
                                                 setup  setup  hold   hold   fast
========================== ====== ============== ====== ====== ====== ====== ======
``u_eq0``                  0.373  0.25 to 0.42   +0.317 +0.769 +6.091 +0.627 0.159
``u_eq1``                  0.657  0.25 to 1.02   +0.723 +0.779 +5.542 +0.409 0.332
``u_linebuf.u_bank_even``  0.838  0.25 to 1.20   +0.870 +1.151 +5.362 +0.382 0.388
``u_linebuf.u_bank_odd``   0.880  0.30 to 1.20   +0.988 +1.460 +5.329 +0.447 0.407
``u_ratio_a0``             1.032  0.57 to 1.20   +1.443 +1.187 +5.073 +0.986 0.478
``u_ratio_a1``             0.812  0.25 to 1.20   +0.820 +2.146 +5.106 +0.549 0.394
``u_ratio_b0``             1.059  0.73 to 1.20   +0.905 +1.299 +5.099 +0.691 0.485
``u_ratio_b1``             0.787  0.25 to 1.20   +0.896 +1.601 +5.133 +0.702 0.390
``u_st0``                  0.666  0.50 to 0.76   +0.406 +0.261 +5.602 +0.531 0.315
``u_st1``                  0.565  0.25 to 0.86   +0.795 +0.138 +5.531 +0.288 0.270
========================== ====== ============== ====== ====== ====== ====== ======

At the fast corner the least input hold is +0.114 ns (``u_st1``).

Worst paths
-----------

Sign-off's worst paths, as its timer read them (``scripts/worst_paths.py`` on the
``setup.rpt`` and ``hold.rpt`` of the record run on the same build):

================== =============================================== ====== ======= ============
mode, corner       start and end                                   levels arrival skew term
================== =============================================== ====== ======= ============
func setup, slow   ``u_st0.rdata[17]`` to                          22     9.640   -0.234 ns
                   ``u_resolver.u_divider.remainder_first[12]``
                   (the reference pick and the numerator scaling
                   into the divider), +0.075 ns
shift setup, slow  ``rst_n`` to ``u_resolver.u_clock_gate``        0      5.800   none (port)
                   (the reset's bound), +1.854 ns
func hold, fast    ``scan_in[3]`` to ``u_st1.rdata[41]`` (the      0      1.197   none (port)
                   scan input of a read register), +0.033 ns
================== =============================================== ====== ======= ============

The setup path launches at 2.551 ns and is captured at 2.289 ns behind the
resolver's gate. It now runs through the comparison of the 20-bit channel words and
the shift of the numerators by their gap to the reference, ahead of the divider's
first step.

Not checked
-----------

The skew between the first and the last percentile of the registers, which route 31
gave, was not measured on route 32, since the analysis scripts that read it are not
part of the repository. The fixed dither sequence was not searched for further frames
that break 2%; the review's one built frame is not in the bench.
