Route 7: make signoff from a clean checkout
===========================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 9b105bf, with ``build/`` an
empty folder: synthesis to the GDS with the frozen outline, the full sign-off run with
``--record``, then the project's own checks and the hand-off views. It is the first
run with the port buffers, the sink buffers in the tree, and the repair and SRAM lead
setting on the extracted wires. Commit d710fef later changed only a count in the
repair stage's report line.

Flow
----

=============================== ======================================================
stage                           result
=============================== ======================================================
floorplan                       core 2,556.00 x 1,281.42 um, die 2,668.32 x 1,334.34 um,
                                estimate 51.8% at placement
placement                       8 chains, 6,223 scan flops, 17 test ports buffered
clock tree                      19 loads moved to their side of the middle row, 4 left;
                                30 far sinks buffered; setup +0.096 ns, hold +0.048 ns
                                (fast), 313 hold buffers
global route                    no overflow; setup -0.136 ns (TNS -2.6 ns) estimated,
                                84 hold buffers
detailed route                  0 violations after antenna repair
extracted, before the repair    setup +0.014 ns, hold -0.020 ns (fast)
repair on extracted wires       1 cell resized, 15 hold buffers, 5 drivers buffered,
                                ``u_ratio_a0`` lead 0.516 to 0.609 ns by 7 chain
                                buffers made ``sg13g2_buf_16``; 0 router violations
final                           45,235 cells without fill, 441 of them hold buffers
=============================== ======================================================

The repair stage logged::

    [INFO FLW-9120] varde timing: routed, extracted, slow corner, setup WNS 0.014 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns
    [INFO FLW-9120] varde timing: routed, extracted, fast corner, setup WNS 2.681 ns TNS 0.000 ns, hold WNS -0.020 ns TNS -0.046 ns
    [INFO FLW-9133] varde eco: u_ratio_a0.u_macro lead 0.516 ns, 7 chain buffers made sg13g2_buf_16, 0.609 ns
    [INFO FLW-9132] varde eco: 5 nets over a slew or load limit buffered at their driver, 0 over the fanout limit split

Sign-off
--------

Worst slack as sign-off read it, in ns:

====== ============ ============ ============ ============ ============ ============
mode   slow setup   slow hold    typ setup    typ hold     fast setup   fast hold
====== ============ ============ ============ ============ ============ ============
func   +0.118       +0.162       +1.842       +0.074       +2.625       +0.025
shift  +2.273       +0.162       +4.682       +0.074       +6.013       +0.025
====== ============ ============ ============ ============ ============ ============

Every check of the timing group passed its items: slack, electrical, clocks,
constrained, exceptions, sdc, corners and parasitics. So did design, size, bench,
structure, crossings, equiv, rtl, antenna, placement, coverage (99.7% of lines, 99.1%
of branches), grid, gatesim, macros, power, mutants (93.3% of all, 80% of control), ir,
routing and lvs. Slack, electrical and clocks still failed on one item each, because
the pending list of the checkout held rows for the misses of route 4 that no longer
occur::

    FAIL  slack        39 of 40 items passed, 114 s
            fail pending/setup/func/*: nothing fails under the pending row varde_hlr:slack:setup/func/*: remove the row

The rows were removed afterwards (commit 6cdf75d). The lock check read N/A, since the clone had
no copy of the locked limits beside it.

DRC ran the main deck (front end, back end, wells) and the six parts of the extra
rules, one thread each, flat, and found no marker in any of them. The latch-up part
(``LU.c``, ``LU.c1``) took 2 hours 37 minutes of the check's 2 hours 45 minutes; the
deck's density rules were not checked, as sign-off notes. DRC failed only on its
pending row, which had nothing left under it::

    FAIL  drc          3 of 4 items passed, 9917 s
            fail pending/*: nothing fails under the pending row varde_hlr:drc: remove the row
    SIGNOFF FAIL varde_hlr (not signed off): 24 passed; failed: drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

So every item of the design passed, and the verdict failed on four stale pending
rows alone. With the pending list emptied, ``signoff run --only`` on every check but
``drc`` and the lock, with ``--record``, passed all 27 of them on the same database
(SIGNOFF PARTIAL, as ``--only`` always is). A whole run with the empty list has not
been made, so the block is not signed off. ``runs/signoff.csv`` holds the 22 figures
of these runs: setup +0.118 ns, hold +0.025 ns, 49.98 mW, die 3.560 mm2, cell area
0.796 mm2.

``make signoff`` then ran the project's own checks, each of which passed, and ended
with ``7 passed, 1 failed`` (the sign-off command):

================================ ==========================================================
check                            result
================================ ==========================================================
``reset-x``                      pass, 1,307 samples over the power-on, core, APB and
                                 joint resets
``check-scan``                   pass, 8 chains (865 to 866 flops on clk, 167 on pclk)
                                 flushed through 1,740 shifts
``check-clocks``, slow corner    clk 6,056 registers, 2.246 to 2.852 ns, mean 2.477 ns,
                                 skew 0.606 ns; pclk 167 registers, skew 0.387 ns;
                                 SRAM leads 0.608 (``u_ratio_b1``) to 0.751 ns (line
                                 buffer odd); no clock pin over Liberty's slew limit
``check-clocks``, fast corner    clk 1.033 to 1.344 ns, skew 0.311 ns
``check-tm2-final``              pass, 76 TopMetal2 rectangles, no pair too close
``check-floorplan``              pass, 52.8% at placement, die 2.000:1, core 1.995:1,
                                 363 pins on their sides, macros facing their bands
``check-withdrawn-final``        pass on the synthesized netlist, the final DEF and
                                 the three macro LEFs
``views``                        pass, eleven views; clock to output 4.187 ns slow and
                                 1.765 ns fast on clk
================================ ==========================================================

The skew and insertion delay have no target in the specification and are figures
only. The whole run, from an empty build folder to the views, took about 3.5 hours, of
which the flow took about 35 minutes and DRC 2 hours 45 minutes.
