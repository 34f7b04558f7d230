Route 33: release 1.3, the antenna diode ECO
============================================

Route 33 is route 32's layout with the antenna diode ECO of the flow (``make eco``),
signed off by ``make signoff NUM_CORES=8`` and ``make signoff-release`` in the clone
that built route 32. Release 1.3 is commit 9ffe594. Its RTL, constraints and flow up to
the final database equal those of release 1.2 (commit 625334b). Commit 035fcb9 adds the
ECO stage and the views of its layout, and commit 9ffe594 renews ``runs/signoff.csv``
and empties ``signoff/pending``. The whole run started at commit 035fcb9, and its
record check read ``runs/signoff.csv`` as commit 9ffe594 has it, which the record run
below had written by then. The release run ran with both files as commit 9ffe594 has
them.

Cause and fix
-------------

Route 32 failed ``check-antenna-strict`` on one net, which sign-off's ``antenna`` check
and the kit's deck pass::

    FAIL antenna_strict gate shape at (2548.8, 689.1) um: cumulative ratio 200.5 against 200 (Ant.b_Metal4)
    FAIL antenna_strict gate shape at (2548.8, 690.7) um: cumulative ratio 200.5 against 200 (Ant.b_Metal4)

The strict reading counts a driver's diffusion at a layer only where the metals up to
that layer join it. The router's check and the kit's deck count it once any metal
joins it, so the flow's own antenna repair had nothing to mend on this net.

The flow now ends with an ECO stage on the final database. It runs the strict reading
on the routed GDS, maps each flagged gate shape to the cell under it, and puts an
``sg13g2_antennanp`` on every signal input of that cell, in the nearest run of filler
cells that it fits, within 50 um. It then routes those nets again
(``global_route -start_incremental``, the wires of each net destroyed,
``-end_incremental``, ``detailed_route``), stops on any routing violation, and runs the
flow's final report and GDS step on the result in ``build/varde_hlr/antenna_eco``.
Sign-off and every own check read that database and GDS. The stage writes the database
unchanged when the reading flags nothing. The stage's log on route 32::

    antenna eco: 2 gate shapes flagged by the strict antenna reading
    antenna eco: gate shape at (2548.8, 689.1) um, ratio 200.5 (Ant.b_Metal4), in place23073 (sg13g2_buf_2)
    antenna eco: gate shape at (2548.8, 690.7) um, ratio 200.5 (Ant.b_Metal4), in place23073 (sg13g2_buf_2)
    antenna eco: diode varde_antenna_eco_0 on net net23072 of place23073/A at (2549.28, 687.96) um, 2.6 um away, 2 fillers replaced
    antenna eco: 1 diodes, 1 nets routed again, 0 routing violations, 0 nets over the router's antenna rule

The strict reading of the new GDS gave::

    antenna_strict: 0 markers on 0 gate shapes, 31 rules run
    antenna_strict: PASS

The stages up to route 32's final database were not run again. Their inputs are the
same by content (the Makefile's stage stamps did not change), and the flow repeats
exactly at a fixed thread count. The strict reading of route 32's GDS that the ECO took
its gates from is the one that route 32's own check wrote, with the same deck.

Besides the net it was given, the ECO's ``detailed_route`` rewrote short pieces of 51
other nets, 46 of them clock nets, mostly the tapered segments at their pins. The
timing models' clock insertion moved by up to 7 ps, and every figure below is read on
the new layout.

Sign-off
--------

The whole run's sign-off printed every check as passed and ended::

    PASS  lvs          12 of 12 items passed, 734 s
    PASS  drc          3 of 3 items passed, 7706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr_125: 31 passed; not applicable: frozen, levels, faults

DRC ran 862 rules, the kit's extra rules included, and found no marker. LVS compared
404,350 instances, 41,798 nets and 365 ports. DRC took 7,706 s against route 32's
13,097 s, whose machine carried more runs beside it, and in both the latch-up part on
one thread ended last.

``make signoff-record`` (every check but DRC) started on the same build a minute before
the whole run, ran beside it for 11 minutes, and wrote ``runs/signoff.csv``: setup +0.0760 ns, hold +0.0338 ns, 54.64 mW, 41,928 placed cells.
The whole run's record check compared its figures with that file.

``make signoff-release`` ran on the same build once the whole run's views were written
and the record run had ended, with ``signoff/pending`` empty. It printed every check as
passed, DRC with 590 rules under the release bars, and ended::

    PASS  lvs          12 of 12 items passed, 755 s
    PASS  drc          3 of 3 items passed, 766 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr_125: 31 passed; not applicable: frozen, levels, faults

Own checks
----------

``make signoff`` ran its eleven steps in order, and every one passed::

    11 passed, 0 failed

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, models within 4.0 ps of flat timing
``signoff-full``                 SIGNOFF PASS, 31 checks
``sim-extra``                    pass, ``border_drift`` and ``merge_rate`` at depth 8
``reset-x``                      pass
``check-scan``                   pass, 8 chains flushed
``check-clocks``                 pass, every SRAM lead in its window at both corners
``check-tm2-final``              pass, no pair
``check-floorplan``              pass, 54.3% at placement, 363 pins on their sides
``check-withdrawn-final``        pass
``check-input-diodes``           pass, every diode within 47.9 um of its gate
``check-antenna-strict``         pass, 0 markers, 31 rules run
================================ ==========================================================

The same checks, but for ``views``, ``signoff-full``, ``sim-extra`` and ``reset-x``, had
also been run by hand on the same build while the whole run's DRC was going, with the same
results.

A fresh clone of commit 9ffe594, with ``build/`` an empty folder, then ran ``make views
NUM_CORES=8``. That rebuilt every stage of the flow, the strict reading of the routed GDS
and the ECO, which again flagged ``place23073`` and put the same diode in the same place.
Its final DEF, apart from the header, and its abstract and three timing models are byte
for byte equal to route 33's and to the committed ``views/``.

Route 32 against route 33
-------------------------

Slack is sign-off's, in ns, per mode and corner. Skew, insertion and leads are ``make
check-clocks`` on the flow's extraction.

=================================== ========================= =========================
figure                              route 32                  route 33
=================================== ========================= =========================
setup, func, slow / typ / fast      +0.075 / +1.523 / +2.215  +0.076 / +1.522 / +2.215
setup, shift, slow / typ / fast     +1.854 / +4.201 / +5.517  +1.859 / +4.206 / +5.521
hold, func, slow / typ / fast       +0.123 / +0.079 / +0.033  +0.124 / +0.077 / +0.034
clk skew, slow and fast             0.722, 0.377 ns           0.721, 0.376 ns
clk insertion, slow                 2.165 to 2.887 ns         2.160 to 2.881 ns
clk insertion, fast                 0.991 to 1.368 ns         0.987 to 1.363 ns
SRAM leads, slow                    0.373 to 1.059 ns         0.372 to 1.059 ns
SRAM leads, fast                    0.159 to 0.485 ns         0.159 to 0.485 ns
placed cells, no fill or macros     41,927                    41,928
cell area, no macros                853,681 um2               853,686 um2
power, slow corner, workload        54.64 mW                  54.64 mW
static IR drop, VDD and VSS         1.26, 1.54 mV             1.26, 1.54 mV
wire length, vias                   2.99 m, 324,948           2.99 m, 324,965
clock-pin slew, typical             80 ps                     80 ps
models' clk insertion, slow         1.240 to 2.595 ns         1.234 to 2.588 ns
clock to output at 10 fF, slow      4.182 ns                  4.176 ns
strict antenna markers              8 on 2 gate shapes        0
=================================== ========================= =========================

The worst paths are those of route 32: setup from ``u_st0.rdata[17]`` into the
divider's first step, and hold from ``scan_in[3]`` to ``u_st1.rdata[41]``.

Not checked
-----------

Sign-off did not run on the fresh clone's build, whose layout equals route 33's. The
stage's path for a reading with no marker was run once by hand on route 33's database
(it wrote the database unchanged), and it has not yet run in a full build. The fixed
dither sequence was not searched for further frames that break 2%.
