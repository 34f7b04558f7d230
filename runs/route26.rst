Routes 26 to 30: the 125 MHz grade's whole run and its pin places
=================================================================

Route 25 left the grade at -0.071 ns of setup on sign-off's timer (run record *Routes 18
to 25*). Routes 26 and 27 close it with repair rounds after routing, and route 27 is the
grade's whole ``make signoff``. Routes 28 to 30 then hold every pin to release 1.0's
place, which the grade's earlier builds had not done, and route 30 closes that layout
too, short of its whole run.

Route 26: repair rounds after routing
-------------------------------------

Route 25's repair after routing ran once: on the extracted wires it repaired setup to
+0.069 ns, routed the 108 touched nets again, and sign-off then read -0.071 ns at
``u_resolver.entry_parity_low`` into the divider, a path that the repair had not
touched. Routing the touched nets moves their neighbours. The flow's own extraction of
the final wires (capacitance times 1.12, as sign-off's slow corner) read the same
-0.071 ns as sign-off.

Commit 173709d changes ``flow/varde_hlr/route_eco.tcl``:

- After the first pass, up to three rounds each extract the routed wires again, buffer
  new slew or load violators, repair setup where it is under +0.02 ns and hold under
  +0.005 ns, and route the changed cells' nets again. A fourth extraction only checks.
- A cell whose nets changed pins now counts as changed. Setup repair swaps the pins of a
  cell without moving it (two cells in route 25's pass), and the old test, master and
  place alone, left those nets' wires as they were, ending on the other pin. Route
  25's LVS passed, but nothing in the script made sure that those nets were routed
  again.

Route 26 is ``make views NUM_CORES=8`` of commit 173709d in a fresh clone. Its tree stage
equals route 25's byte for byte. The repair after routing logged::

    routed, extracted, slow corner, setup WNS -0.175 ns TNS -0.453 ns
    first pass, 100 cells new or changed, 0 removed, 279 nets routed again
    round 1, 0 nets over a slew or load limit, setup WNS -0.071 ns, hold WNS 0.033 ns
    round 1, 4 cells new or changed, 0 removed, 20 nets routed again
    round 2, 0 nets over a slew or load limit, setup WNS 0.008 ns, hold WNS 0.033 ns
    round 2, 1 cells new or changed, 0 removed, 6 nets routed again
    round 3, 0 nets over a slew or load limit, setup WNS 0.071 ns, hold WNS 0.033 ns

The first round took ``u_resolver.entry_parity_low`` to ``sg13g2_sdfrbpq_2``, whose clock
to output into 124 fF fell from 0.897 to 0.683 ns. Its worst path into the divider is now
+0.239 ns. ``make views`` passed with the models within 5.4 ps of flat timing, and the
abstract and the three models were committed as the grade's views (commit f01929c).

``signoff run signoff/varde_hlr_125.toml --record --only`` with every check but DRC then
printed 29 checks as passed, wrote the grade's 22 figures into ``runs/signoff.csv``
(commit 2518b99) and ended::

    PASS  lvs          12 of 12 items passed, 593 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL varde_hlr_125 (not signed off): 29 passed; not applicable: record; not run: frozen, drc, levels, faults

Route 27: the whole run
-----------------------

Route 27 is ``make signoff NUM_CORES=8 RECORD=1`` in a fresh clone of commit 2518b99,
beside the locked limits, with ``build/`` an empty folder. ``RECORD=1`` passes
``--record`` to the full sign-off run. Its flow and views came out as route 26's: the
committed abstract and models equal the ones that it wrote, byte for byte.

The full sign-off run printed every check as passed and ended::

    PASS  lvs          12 of 12 items passed, 771 s
    PASS  drc          3 of 3 items passed, 8547 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS varde_hlr_125: 30 passed; not applicable: frozen, levels, faults, record

With ``--record`` the record check writes the figures and compares nothing. The
figures it wrote equal the committed row, so ``runs/signoff.csv`` came out unchanged,
and the release run below compared them and passed. DRC ran 862 rules, the kit's extra
rules included, and found no marker. Its parts started at 19:33 UTC, and the latch-up
part (``extra4``) ended last after 8,049 s, about 134 minutes, against the 540 minutes
of ``patience = 3``. ``make signoff`` then ended with ``10 passed, 0 failed``:

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, models within 5.4 ps of flat timing
``reset-x``                      pass, 1,307 samples
``check-scan``                   pass, 8 chains flushed
``check-clocks``                 pass, every SRAM lead in its window at both corners
``check-tm2-final``              pass, no pair
``check-floorplan``              pass, 53.3% at placement, 363 pins on their sides
``check-withdrawn-final``        pass
``check-input-diodes``           pass, every diode within 47.3 um of its gate
``check-antenna-strict``         pass, 0 markers, 31 rules run
================================ ==========================================================

``make signoff-release`` ran on the same build once the views were written, while the
whole run's DRC was still going. With ``signoff/pending`` empty, it printed every
check as passed and ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 797 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr_125: 31 passed; not applicable: frozen, levels, faults

Under the release bars DRC ran 590 rules, without the kit's extra rules, and found no
marker. Route 27's layout, like route 26's, has 89 pins moved along their edges against
release 1.0's abstract, which the grade's plan does not allow (route 28 below), so
commit 2518b99 stands as a release candidate and is not named release 1.1.

Figures
-------

Release 1.0 is route 17's whole run (commit 08efcf3, the same design as route 16), at
8.51 ns. The grade is route 27's, at 8.0 ns. Slack is sign-off's, in ns, per mode and
corner:

=================================== ========================= =========================
figure                              release 1.0 (route 17)    125 MHz grade (route 27)
=================================== ========================= =========================
period                              8.51 ns                   8.0 ns
setup, func, slow / typ / fast      +0.185 / +1.835 / +2.629  +0.071 / +1.594 / +2.253
setup, shift, slow / typ / fast     +2.300 / +4.705 / +6.034  +2.007 / +4.246 / +5.507
hold, func, slow / typ / fast       +0.162 / +0.088 / +0.041  +0.095 / +0.069 / +0.033
hold, shift, slow / typ / fast      +0.162 / +0.088 / +0.041  +0.095 / +0.069 / +0.033
clk skew, slow and fast             0.626, 0.324 ns           0.664, 0.265 ns
clk insertion, slow                 2.229 to 2.855 ns         2.188 to 2.852 ns
clk insertion, fast                 1.02 to 1.35 ns           1.015 to 1.281 ns
SRAM leads, slow                    0.625 to 0.754 ns         0.371 to 0.981 ns
SRAM leads, fast                    not recorded              0.174 to 0.474 ns
hold delay cells                    389, none at a macro      459, none at a macro
placed cells, no fill or macros     45,877                    40,169
cell area, no macros                798,497 um2               822,244 um2
power, slow corner, workload        50.01 mW at 117.5 MHz     53.49 mW at 125 MHz
static IR drop, VDD and VSS         1.44, 1.27 mV             1.26, 1.18 mV
wire length, vias                   2.93 m, 335,384           2.84 m, 308,654
clock-pin slew, typical             83 ps                     77 ps
=================================== ========================= =========================

The shift setup figure is the reset's bound into ``u_p1_ingress``; the slack check's
own shift item reads +2.140 ns, at ``rst_n`` into the resolver's clock gate. Skew and
insertion are ``make check-clocks`` at the slow corner (late arrival of the rising edge,
derates included), on the flow's extraction. Hold delay cells are the
``sg13g2_dlygate4sd3_1`` that hold repair inserts, counted in the final DEF. None drives
an SRAM pin.

SRAM leads at 8.0 ns
--------------------

``make check-clocks`` on route 27's database, slow corner, in ns: each macro's lead over
the mean register arrival against its window (*Varde-HLR specification*, section SRAM
clock leads), with the setup and hold slack of its reads (``A_DOUT`` to the wrapper's
register) and inputs (logic to ``A_DIN``, ``A_WEN``, ``A_REN``, ``A_MEN`` and the
address). The fast lead is the same check at the fast corner, inside 0.10 to 1.50 ns.

========================== ====== ============== ====== ====== ====== ====== ======
macro                      lead   window         read   input  read   input  lead,
                                                 setup  setup  hold   hold   fast
========================== ====== ============== ====== ====== ====== ====== ======
``u_eq0``                  0.371  0.25 to 0.42   +0.572 +1.041 +6.021 +0.426 0.174
``u_eq1``                  0.721  0.25 to 1.02   +1.106 +1.180 +5.530 +0.366 0.327
``u_linebuf.u_bank_even``  0.752  0.25 to 1.20   +0.674 +1.458 +5.505 +0.270 0.341
``u_linebuf.u_bank_odd``   0.714  0.30 to 1.20   +0.725 +0.786 +5.395 +0.095 0.349
``u_ratio_a0``             0.825  0.57 to 1.20   +1.047 +0.620 +5.351 +0.591 0.390
``u_ratio_a1``             0.752  0.25 to 1.20   +0.731 +1.870 +5.412 +0.268 0.361
``u_ratio_b0``             0.981  0.73 to 1.20   +1.257 +0.649 +5.169 +0.569 0.474
``u_ratio_b1``             0.764  0.25 to 1.20   +0.880 +1.030 +5.313 +0.496 0.374
``u_st0``                  0.532  0.50 to 0.76   +0.390 +0.403 +5.419 +0.436 0.289
``u_st1``                  0.536  0.25 to 0.86   +0.703 +0.482 +5.507 +0.272 0.268
========================== ====== ============== ====== ====== ====== ====== ======

At the fast corner the least input hold is +0.068 ns (``u_linebuf.u_bank_odd``).

Worst paths
-----------

Sign-off's worst paths, as its timer read them (``scripts/worst_paths.py`` on its
``setup.rpt`` and ``hold.rpt``; levels are the cells between the two registers, and the
skew term is the capture clock's arrival less the launch clock's, with the
reconvergence credit):

================== =========================================== ====== ======= ============
mode, corner       start and end                               levels arrival skew term
================== =========================================== ====== ======= ============
func setup, slow   ``u_st0.rdata[56]`` to ``u_stats.held[54]`` 28     9.775   -0.117 ns
                   (SRAM read into the statistics fold),
                   +0.071 ns
shift setup, slow  ``rst_n`` to ``u_p1_ingress.lb_rd_word[0]`` 0      5.583   none (port)
                   (the reset's bound), +2.007 ns
func hold, fast    ``u_p2_fill.spare[568]`` to                 0      1.162   +0.170 ns
                   ``u_p2_fill.s6_data[64]`` (scan hop in
                   pass 2), +0.033 ns
================== =========================================== ====== ======= ============

The setup path launches at 2.578 ns from a register of ``u_st0``'s wrapper on the
ungated tree and is captured at 2.435 ns, early derate, behind the statistics cache's
gate. The shift mode's hold path is the same scan hop, +0.033 ns.

Clock leaves by branch
----------------------

The ``clk`` registers by branch, slow corner, late derate, on sign-off's extraction of
route 26's database, which route 27 repeats (2.526 ns mean):

=================================== ======= ======= ======= =======
branch                              leaves  min ns  mean ns max ns
=================================== ======= ======= ======= =======
register tree (ungated)             4,561   2.188   2.505   2.773
``u_resolver.u_clock_gate``         548     2.477   2.564   2.768
``u_p2_fill.u_clock_gate``          532     2.456   2.563   2.677
``u_p2_fill.u_head_gate``           72      2.662   2.665   2.670
``u_stats.u_cache_gate``            346     2.607   2.660   2.852
=================================== ======= ======= ======= =======

The spread is 0.664 ns, and 0.289 ns between the first and the last percentile (2.408 to
2.697 ns). The aim of 0.30 ns is met over 98% of the registers and missed over all of
them, for the reasons that route 25 gave: the six selects taken early on purpose (0.15 to
0.33 ns ahead, for their paths into the divider and the fold) and a few statistics cache
registers on buffers of their own.

Route 28: every pin at release 1.0's place
------------------------------------------

The grade's plan keeps release 1.0's outline, macro rows and pin edges, and allows a pin
to move along its edge only where a record shows that its place limits the tree or a
port budget. The pin placer orders the pins inside each interface's span by the
placement, and against release 1.0's abstract (commit 044328f) route 27 has 89 pins
moved along their edges: ``m_rgb_tdata[71:0]`` 60.48 um south as one block, four
``m_rgb_*`` controls 24 to 33 um south, and five APB and eight stream control pins
reordered within 16 um. Every pin stayed on its edge and layer. No record shows that
any of these places limits the tree or a port budget.

Commit f95bb53 places every signal pin from ``flow/varde_hlr/pins_release.tcl``, which
``make pin-table`` writes from release 1.0's abstract, and a hook after the pin step
fails the flow when a pin is off the table (``make test-pins`` moves ``clk`` by 0.96 um
and sees it fail). Route 28 is ``make views NUM_CORES=8`` of that commit in a fresh
clone. Its pin step placed and checked all 363 pins. The placement changed with them:

================================ ==================== ====================
stage, slow corner               route 26 (placer's)  route 28 (1.0's pins)
================================ ==================== ====================
tree stage                       -0.167, TNS -7.2     -0.272, TNS -16.5
global routing                   -0.222, TNS -15.7    -0.226, TNS -14.3
routed, extracted, before repair -0.175, TNS -0.45    -0.348, TNS -0.82
repair after routing, rounds     -0.071, +0.008,      -0.083, -0.013,
1 to 3                           +0.071               -0.041
last extraction                  +0.071               -0.031
================================ ==================== ====================

Setup in ns on the flow's own timer, which read route 26 as sign-off did. Route 28 ends
at -0.031 ns at one endpoint, ``u_st0.rdata[54]`` to ``u_stats.held[55]``: the read of
``u_st0`` through the statistics fold, the same family as route 27's worst path. The
rounds' repairs read +0.056, +0.003 and +0.020 ns before routing (the second and third
fell short of their margin on ``u_stats.held[55]``), and routing the rounds' 21, 17 and
6 nets again took 0.04 to 0.07 ns back.

Route 29: rounds to a margin of 0.12 ns
---------------------------------------

Route 29 is route 28 with the rounds' setup margin at 0.12 ns in place of 0.05 ns, and a
fourth round, restarted from route 28's global routing. The rounds read -0.083, -0.018,
+0.015 and +0.009 ns, changing 9, 47, 19 and 49 cells, and the last extraction read
-0.049 ns at ``u_st0.rdata[54]`` into ``u_stats.cache_entry[10]``, with four more
endpoints of the same fold under zero. The repairs themselves reached only +0.077,
+0.017, +0.037 and +0.029 ns before routing, with 30 to 56 endpoints of the fold left
under the margin, and routing their nets again took 0.02 to 0.08 ns back. Sizing and
buffering after routing do not find 0.12 ns in the fold's cone on this placement, and
the rounds do not converge. The change was not committed.

Route 30: ``u_st0``'s read registers early
------------------------------------------

Routes 28 and 29 miss on the read of ``u_st0`` through the statistics fold into
``u_stats.held`` and ``u_stats.cache_entry``, behind the cache's gate. The launch
registers, ``u_st0.rdata``, sit on the ungated tree, and only the macro's read feeds
them, with +0.390 ns of setup on route 27. Commit cdc5d3b hangs them on an earlier tree
buffer in the tree step, as the read and entry selects are hung: 44 of the 64 found a
buffer within 400 um that arrives 0.15 to 0.40 ns early, and 20 kept their leaf. Route
30 is that flow from route 28's placement, restarted at the tree stage:

================================ ====================
stage, slow corner               route 30
================================ ====================
tree stage                       -0.247, TNS -13.5
global routing                   -0.315, TNS -29.1
routed, extracted, before repair -0.226, TNS -1.07
repair after routing, rounds     -0.181, -0.017, +0.076
1 to 3
================================ ====================

The rounds stopped at the third extraction, at +0.076 ns. ``make views`` passed, and
``signoff run --record --only`` with every check but DRC, with route 30's views in
place, printed 29 checks as passed::

    PASS  slack        39 of 39 items passed, 103 s
    PASS  lvs          12 of 12 items passed, 634 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL varde_hlr_125 (not signed off): 29 passed; not applicable: record; not run: frozen, drc, levels, faults

Its figures, committed with its views in commit cdc5d3b: setup +0.0764 ns (func, slow;
worst path ``u_resolver.entry_parity_low`` to ``u_resolver.st_addr[5]``, 25 levels, skew
term +0.068 ns), shift +1.468 ns, hold +0.0437 ns at the fast corner, 52.65 mW, 1.25 mV
of drop, 2.82 m of wire, 40,230 placed cells and 566 hold delay cells. Clock-pin slew at
the typical corner is 127.6 ps, against 77 ps on route 27 and the limit of 150 ps.

``make check-clocks`` passed at both corners with every lead in its window (0.357 to
1.046 ns slow, 0.159 ns and up fast). ``u_st0``'s read setup fell from +0.390 to
+0.170 ns and ``u_st1``'s input setup is +0.110 ns. The ``clk`` spread grew to 0.785 ns at
the slow corner (2.186 to 2.971 ns), its latest register ``u_resolver.sum_mantissa[1]``,
and to 0.393 ns at the fast one. The scan shift (8 chains) and the input diode check
(every diode within 41.3 um) passed on route 30's database. DRC, the strict antenna
check, the TopMetal2 check and the whole ``make signoff`` have not run on it.

Attempts on the pin-fixed layout
--------------------------------

======= ============================================ ==========================
route   change                                       setup after the rounds
======= ============================================ ==========================
28      pins at release 1.0's places                 -0.031 ns
29      route 28, rounds to a margin of 0.12 ns      -0.049 ns
30      route 28, ``u_st0``'s read registers early   +0.076 ns
======= ============================================ ==========================

All on the flow's extraction, which read route 26 as sign-off did; route 30's +0.0764 ns
is sign-off's.

Route 31 is the whole run of commit d4fa9d1, whose flow is route 30's, and made it
release 1.1 (run record *Route 31: release 1.1*).
