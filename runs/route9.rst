Routes 9 and 10: the release run and the input diode fix
=========================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 3259c79, placed beside the
locked limits so that the lock check could compare them, with ``build/`` an empty
folder: synthesis to the GDS, the views, the full sign-off run, then the project's own
checks. Once the views were written, ``make signoff-release`` ran the sign-off under
the release bars on the same build, beside the first run.

Route 8 came first and made what route 9 needs: ``make gds NUM_CORES=8`` in a fresh
clone of commit 411f089, ``make views``, and ``make signoff-record`` over every check
but ``drc`` and ``rebuilt`` (all 27 passed). Its abstract and models were committed
in ``views/`` and its figures in ``runs/signoff.csv``. Route 9 rebuilt the same
database: the flow's stage checksums agree stage by stage with route 8's (and, up
to the clock tree, with route 7's), and the commits between 411f089 and 3259c79
change only comments of the flow's scripts and the steps after the GDS.

Changes since route 7
---------------------

* Each of the 203 gates that an input port drives has an ``sg13g2_antennanp`` of its
  own, placed beside it before global routing (``flow/varde_hlr/input_diodes.tcl``).
  The 17 unread inputs reach no gate and get none.
* The timing models are written without the SDC's output loads. With them,
  ``write_timing_model`` had built the interface's 10 fF into every point of each
  clock to output table, 44.7 ps at ``irq`` on route 7's slow model.
* The netlist view keeps the antenna diodes, so that it matches the SPEF, and the
  abstract carries each signal pin's gate and diffusion area.
* ``make views`` compares the models with flat timing, and the abstract and the
  models are committed and held to the build as rebuilt views.
* The die-area goal is in the locked limits, and the configuration's own copy is
  gone. ``make signoff`` no longer records, so the record check compares.

Flow
----

=============================== ======================================================
stage                           result
=============================== ======================================================
placement                       as route 7: 8 chains, 6,223 scan flops
clock tree                      as route 7: setup +0.096 ns, hold +0.048 ns (fast),
                                313 hold buffers
global route                    203 input diodes, then no overflow; setup -0.000 ns
                                estimated, 83 hold buffers
detailed route                  0 violations after antenna repair
extracted, before the repair    setup -0.045 ns (TNS -0.10 ns), hold -0.010 ns (fast)
repair on extracted wires       3 cells resized, 15 hold buffers, 5 drivers buffered,
                                ``u_ratio_a0`` lead 0.515 to 0.608 ns by 7 chain
                                buffers made ``sg13g2_buf_16``; 0 router violations
final                           45,423 cells without fill, 411 of them hold buffers
=============================== ======================================================

The repair stage logged::

    [INFO FLW-9120] varde timing: routed, extracted, slow corner, setup WNS -0.045 ns TNS -0.104 ns, hold WNS 0.070 ns TNS 0.000 ns
    [INFO FLW-9120] varde timing: routed, extracted, fast corner, setup WNS 2.691 ns TNS 0.000 ns, hold WNS -0.010 ns TNS -0.024 ns
    [INFO FLW-9133] varde eco: u_ratio_a0.u_macro lead 0.515 ns, 7 chain buffers made sg13g2_buf_16, 0.608 ns
    [INFO FLW-9131] varde eco: 54 cells new or changed, 0 removed, 104 nets routed again

Sign-off
--------

The full run, ``signoff run signoff/varde_hlr.toml`` from ``make signoff``, printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  crossings    6 of 6 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  placement    3 of 3 items passed, 147 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 208 s
    PASS  slack        39 of 39 items passed, 212 s
    PASS  corners      12 of 12 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 263 s
    PASS  macros       15 of 15 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 361 s
    PASS  exceptions   3 of 3 items passed, 368 s
    PASS  sdc          21 of 21 items passed, 370 s
    PASS  power        4 of 4 items passed, 445 s
    PASS  routing      6 of 6 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  rtl          6 of 6 items passed, 556 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  lvs          12 of 12 items passed, 839 s
    PASS  drc          3 of 3 items passed, 9322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

DRC ran 862 rules of the kit's deck, its extra rules included, and found no marker;
the density rules were not checked, as sign-off notes, and the SRAM macros are black
boxes. The lock, rebuilt and record checks passed where route 7 read N/A: the locked
limits matched, the committed abstract and models equalled the rebuilt ones, and all
22 figures lay within 2% of ``runs/signoff.csv``.

``make signoff-release``, started on the same build once the views were written,
printed ``SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults``.
Under the release bars DRC ran 590 rules and left the extra rules out ("this is a
release of over 10,000 cells"), so it took 852 s. Nothing stood in ``signoff/pending``.

``make signoff`` then ran the project's own checks and ended with ``8 passed, 1 failed``:

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, twelve views; models within 6.0 ps of flat timing
``reset-x``                      pass, 1,307 samples
``check-scan``                   pass, 8 chains flushed
``check-clocks``, slow corner    clk 2.234 to 2.842 ns, skew 0.608 ns; pclk skew 0.387 ns;
                                 SRAM leads 0.607 (``u_ratio_b1``) to 0.757 ns (line
                                 buffer odd); no clock pin over Liberty's slew limit
``check-clocks``, fast corner    clk 1.023 to 1.342 ns, skew 0.318 ns
``check-tm2-final``              pass, 76 TopMetal2 rectangles, no pair too close
``check-floorplan``              pass, 52.8% at placement, 363 pins on their sides
``check-withdrawn-final``        pass on five files
``check-input-diodes``           **fail**, one gate 52.2 um from its diode (below)
================================ ==========================================================

Figures against route 7
-----------------------

=============================== ============== ==============
figure                          route 7        route 9
=============================== ============== ==============
setup, func, slow               +0.118 ns      +0.075 ns
hold, func, fast                +0.025 ns      +0.026 ns
setup, shift, slow              +2.273 ns      +2.272 ns
power, slow                     49.98 mW       49.96 mW
IR drop, VDD and VSS            1.4, 1.3 mV    1.39, 1.27 mV
placed cells without fill       45,235         45,423
cell area                       0.796 mm2      0.797 mm2
wire length                     2.926 m        2.928 m
SRAM leads, slow                0.608 to 0.751 0.607 to 0.757 ns
clk skew, slow                  0.606 ns       0.608 ns
mutants, all and control        93.3%, 80%     96.7%, 80%
verdict                         SIGNOFF FAIL   SIGNOFF PASS
=============================== ============== ==============

Setup lost 43 ps on the same worst path as route 7 (below): its data path from the
launch clock pin is 50 ps slower, and its skew term is 8 ps better. The routing changed after the diodes went in,
and the cause on this path was not traced further. The whole run took 3 hours 16
minutes, of which the flow took 35 minutes and DRC 2 hours 35 minutes.

Worst paths
-----------

As sign-off's timer read them (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the
run, through ``scripts/worst_paths.py``). Logic levels count every cell between the two
registers, buffers included. The skew term is the capture clock's arrival less the
launch clock's, with the reconvergence credit added, so a negative term costs setup
and a positive one costs hold.

============== ============================== ============================== ======= ========== ============
check          startpoint                     endpoint                       levels  arrival    skew term
============== ============================== ============================== ======= ========== ============
func setup,    ``u_resolver.entry_parity``    ``u_resolver.st_addr[4]``      24      10.076 ns  -0.149 ns
slow, +0.075
shift setup,   ``rst_n`` (port)               ``u_resolver.u_clock_gate``    0       6.023 ns   none (port)
slow, +2.272                                  (gate enable)
func hold,     ``u_st1.rdata[59]``            ``u_stats.cache_entry[108]``   0       1.163 ns   +0.167 ns
fast, +0.026                                  (scan input ``SCD``)
============== ============================== ============================== ======= ========== ============

The worst ``func`` setup path stays inside the resolver. It launches on the ungated
register tree (2.383 ns) and is captured behind the resolver's clock gate (2.209 ns
with the early derate). The two branches part at the root of ``clk``, so the 5%
derate acts on almost their whole length and the reconvergence credit is only
0.026 ns. The path itself is slow where ``entry_parity`` drives 158 fF from a
``sg13g2_sdfrbpq_1`` (1.00 ns) and an ``sg13g2_a21oi_1`` drives 110 fF (1.34 ns).

The placement record followed the statistics bank word into ``u_stats.held``, 35
logic levels then. At sign-off its worst path is fourth: ``u_stats.held[54]`` to
``u_stats.cache_entry[243]``, 43 levels, +0.124 ns. Both registers are behind the
statistics cache gate, but ``held[54]`` sits over 200 um from its leaf buffer and
got a sink buffer of its own after the tree, which makes it 0.175 ns later. With the
derate the skew term is -0.262 ns, after a reconvergence credit of 0.206 ns.

The worst ``shift`` setup path is the asynchronous reset into the resolver's clock
gate, against the one-period bound on the reset inputs. The worst hold path is a
scan hop from a register on the ungated tree to one behind the statistics cache
gate, which the stitching placed next to each other in chain order. The gated branch
arrives 0.167 ns later, and hold repair covered that with +0.026 ns left.

Clock tree
----------

``scripts/clock_leaves.tcl`` on the final database with sign-off's slow-corner SPEF,
arrivals with the late derate:

=================================== ====== ======== ======== ======== =========
branch                              leaves min ns   mean ns  max ns   cells
=================================== ====== ======== ======== ======== =========
register tree (ungated)             4,558  2.234    2.435    2.604    16 to 17
``u_resolver.u_clock_gate``         548    2.410    2.540    2.842    15 to 16
``u_p2_fill.u_clock_gate``          532    2.507    2.534    2.683    17 to 18
``u_p2_fill.u_head_gate``           72     2.631    2.638    2.643    19
``u_stats.u_cache_gate``            346    2.590    2.629    2.837    17 to 18
=================================== ====== ======== ======== ======== =========

The earliest leaves are on the ungated register tree in the east half
(``u_merge.s2_label[3]`` at 2.234 ns, x = 2,299 um), closest to the root near the
``clk`` pin on the south edge. The latest are behind clock gates:
``u_resolver.rt_wdata[24]`` (2.842 ns) sits at x = 998 um north of the middle macro
row, and is one of the four tree loads that the flow could not move to a buffer on
its own side of the row (295 um out of the way). ``u_stats.cache_label[3]`` (2.837 ns)
and ``u_stats.held[55]`` are far sinks with a buffer of their own. The gated branches
are later as a whole because the tree builder balances each gate's subtree against
the register tree only coarsely, and a gate adds one to three cells.

The skew of 0.61 ns is therefore between branches and at a few isolated sinks. It
costs the worst setup path 0.149 ns and the ``held`` path 0.262 ns, and costs the
worst hold path 0.167 ns, which hold buffers cover. No path fails through it, so the
tree was left as it is.

Route 10: the input diode fix
-----------------------------

Route 9's ``check-input-diodes`` failed on one port::

    FAIL diode_beside s_rpl_tdata[44]: the nearest diode is 52.2 um from hold26436, over 50 um
    INPUT DIODES: FAIL

Hold repair at global routing had put ``hold26436`` between the port and its first
gate after the diodes were placed, and the diode stayed at the old gate. The same miss
was already in route 8's database, where the check first ran. The repair after
detailed routing now moves a diode that no gate is near to such a gate, or adds one,
before it legalizes and routes its changes (commit db0c734). Route 10 rebuilt route
8's build folder from global routing with the fix::

    [INFO FLW-9135] varde eco: 1 input diodes moved beside a new first gate, 0 added
    [INFO FLW-9131] varde eco: 55 cells new or changed, 0 removed, 105 nets routed again

``make check-input-diodes`` then passed (203 gates, every diode within 43.2 um), and
``make views`` passed. The abstract came out the same, but the models differed from the
committed ones beyond the rebuilt tolerance, since the rerouted nets around
``s_rpl_tdata[44]`` changed (its pin capacitance fell from 22.8 to 16.7 fF, and one
constraint of ``s_rpl_tdata[57]`` moved by 20 ps). Route 10's models were committed in
their place (commit b567a25). Its timing read the same as route 9's to 0.1 ps.

Sign-off of route 10 ran with ``--only`` on every check but ``rebuilt``, in the same
build folder, while the views were being written. ``rebuilt`` ran once they were, in a
run with ``record`` that failed there only because two checks give no figures ("the
checks that ran gave no figure"). The record figures were route 8's, and the lock check reads N/A there, since that
folder has no locked limits beside it::

    PASS  drc          3 of 3 items passed, 8947 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PARTIAL varde_hlr (not signed off): 29 passed; not applicable: lock, frozen, levels, faults; not run: rebuilt
    PASS  rebuilt      4 of 4 items passed, 0 s

Setup read +0.0754 ns and hold +0.0263 ns, as on route 9; DRC ran the same 862 rules
with no marker. Route 10 is no whole run from a clean checkout, so the input diode
miss stays in ``signoff/pending`` until one passes.

Not run or not checked
----------------------

* No whole ``make signoff`` of the current commit has been made; it is the next run.
* The kit's density rules were not run, and the block's GDS carries no fill.
* The SRAM macros are black boxes to DRC and LVS.
* The views were not run through a top-level router, and there is no timing model of
  mode ``shift``.
