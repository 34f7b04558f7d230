Route 31: release 1.1
=====================

Route 31 is the whole ``make signoff NUM_CORES=8 RECORD=1`` of commit d4fa9d1 in a
fresh clone beside the locked limits, with ``build/`` an empty folder, followed by
``make signoff-release`` on the same build. It signs off the 125 MHz grade with every
pin at release 1.0's place, and commit d4fa9d1 is release 1.1.

The flow came out as route 30's. The final DEF equals route 30's byte for byte, the
repair after routing logged the same rounds (-0.181, -0.017 and +0.076 ns), and the
abstract and the three models that ``make views`` wrote equal the committed ones.
The models came within 4.7 ps of flat timing.

Sign-off
--------

The full sign-off run printed every check as passed and ended::

    PASS  lvs          12 of 12 items passed, 872 s
    PASS  drc          3 of 3 items passed, 10396 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS varde_hlr_125: 30 passed; not applicable: frozen, levels, faults, record

With ``--record`` the record check writes the figures and compares nothing. The figures
that it wrote equal the committed row of ``runs/signoff.csv``, which route 30 wrote, so
the file came out unchanged, and the release run compared them and passed. DRC ran 862
rules, the kit's extra rules included, and found no marker. Its parts started at 23:37
UTC, and the latch-up part (``extra4``) ended last after 9,847 s, about 164 minutes,
against the 540 minutes of ``patience = 3``. The release run and analysis sessions
shared the machine for its first hour. The whole run took 4 hours and 10 minutes.
``make signoff`` then ended with ``10 passed, 0 failed``:

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, models within 4.7 ps of flat timing
``reset-x``                      pass, 1,307 samples
``check-scan``                   pass, 8 chains flushed, 6,226 scan flops traced
``check-clocks``                 pass, every SRAM lead in its window at both corners
``check-tm2-final``              pass, no pair
``check-floorplan``              pass, 53.3% at placement, 363 pins on their sides
``check-withdrawn-final``        pass
``check-input-diodes``           pass, every diode within 41.3 um of its gate
``check-antenna-strict``         pass, 0 markers, 31 rules run
================================ ==========================================================

``make signoff-release`` ran on the same build once the views were written, while the
whole run's DRC was still going. With ``signoff/pending`` empty, it printed every
check as passed and ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 873 s
    PASS  drc          3 of 3 items passed, 891 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr_125: 31 passed; not applicable: frozen, levels, faults

Under the release bars DRC ran 590 rules, without the kit's extra rules, and found no
marker.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is route 17's whole run (commit 08efcf3, the same design as route 16), at
8.51 ns. Release 1.1 is route 31's, at 8.0 ns. Slack is sign-off's, in ns, per mode and
corner:

=================================== ========================= =========================
figure                              release 1.0 (route 17)    release 1.1 (route 31)
=================================== ========================= =========================
period                              8.51 ns                   8.0 ns
setup, func, slow / typ / fast      +0.185 / +1.835 / +2.629  +0.076 / +1.501 / +2.196
setup, shift, slow / typ / fast     +2.300 / +4.705 / +6.034  +1.468 / +4.006 / +5.429
hold, func, slow / typ / fast       +0.162 / +0.088 / +0.041  +0.151 / +0.086 / +0.044
hold, shift, slow / typ / fast      +0.162 / +0.088 / +0.041  +0.151 / +0.086 / +0.044
clk skew, slow and fast             0.626, 0.324 ns           0.785, 0.393 ns
clk insertion, slow                 2.229 to 2.855 ns         2.186 to 2.971 ns
clk insertion, fast                 1.02 to 1.35 ns           0.981 to 1.374 ns
SRAM leads, slow                    0.625 to 0.754 ns         0.357 to 1.046 ns
SRAM leads, fast                    not recorded              0.159 to 0.476 ns
hold delay cells                    389, none at a macro      566, 3 at a macro input
placed cells, no fill or macros     45,877                    40,230
cell area, no macros                798,497 um2               820,649 um2
power, slow corner, workload        50.01 mW at 117.5 MHz     52.65 mW at 125 MHz
static IR drop, VDD and VSS         1.44, 1.27 mV             1.23, 1.25 mV
wire length, vias                   2.93 m, 335,384           2.82 m, 310,005
clock-pin slew, typical             83 ps                     128 ps
=================================== ========================= =========================

Skew and insertion are ``make check-clocks`` at each corner (late arrival of the
rising edge, derates included) on the flow's extraction. Hold delay cells are the
``sg13g2_dlygate4sd3_1`` that hold repair inserts, counted in the final DEF. Three of
them drive ``u_st1``'s ``A_DIN[45]``, ``A_DIN[48]`` and ``A_DIN[52]``, and none drives
another macro pin. The plan budgeted about 550 hold cells on macro inputs, but the
lead counts for the inputs' hold, because the launching registers are clocked that
much later than the macro, and both releases need next to none there. The clock-pin
slew is sign-off's ``clocks`` check at the typical corner (limit 150 ps), at
``u_resolver.rt_enable``.

SRAM leads at 8.0 ns
--------------------

``make check-clocks`` on route 31's database, slow corner, in ns: each macro's lead
over the mean register arrival against its window (*Varde-HLR specification*, section
SRAM clock leads), with the setup and hold slack of its reads (``A_DOUT`` to the
wrapper's register) and inputs (logic to ``A_DIN``, ``A_WEN``, ``A_REN``, ``A_MEN`` and
the address). The fast lead is the same check at the fast corner, inside 0.10 to
1.50 ns.

========================== ====== ============== ====== ====== ====== ====== ======
macro                      lead   window         read   input  read   input  lead,
                                                 setup  setup  hold   hold   fast
========================== ====== ============== ====== ====== ====== ====== ======
``u_eq0``                  0.357  0.25 to 0.42   +0.625 +0.986 +5.948 +0.561 0.159
``u_eq1``                  0.638  0.25 to 1.02   +0.987 +0.682 +5.453 +0.349 0.311
``u_linebuf.u_bank_even``  0.755  0.25 to 1.20   +0.663 +1.161 +5.421 +0.334 0.347
``u_linebuf.u_bank_odd``   0.762  0.30 to 1.20   +0.762 +0.440 +5.415 +0.263 0.350
``u_ratio_a0``             0.854  0.57 to 1.20   +1.116 +0.927 +5.344 +0.613 0.406
``u_ratio_a1``             0.910  0.25 to 1.20   +0.905 +1.120 +5.349 +0.520 0.417
``u_ratio_b0``             1.046  0.73 to 1.20   +1.363 +0.635 +5.223 +0.583 0.476
``u_ratio_b1``             0.718  0.25 to 1.20   +0.664 +0.827 +5.496 +0.576 0.344
``u_st0``                  0.562  0.50 to 0.76   +0.170 +0.557 +5.686 +0.477 0.271
``u_st1``                  0.615  0.25 to 0.86   +0.809 +0.110 +5.572 +0.467 0.282
========================== ====== ============== ====== ====== ====== ====== ======

At the fast corner the least input hold is +0.119 ns (``u_linebuf.u_bank_odd``). The
ratio macros, 2.6 to 3.0 mm from the ``clk`` pin, keep the largest leads from their
early branch, and ``u_ratio_b0``'s read, +0.006 ns at 8.0 ns on release 1.0's tree,
is +1.363 ns. ``u_st0``'s read (+0.170 ns) is the least: 44 of its 64 read registers
hang on an earlier buffer for their paths into the statistics fold (run record
*Routes 26 to 30*), which takes that much from the read.

Worst paths
-----------

Sign-off's worst paths, as its timer read them (``scripts/worst_paths.py`` on its
``setup.rpt`` and ``hold.rpt``; levels are the cells between the two registers, and the
skew term is the capture clock's arrival less the launch clock's, with the
reconvergence credit):

================== =============================================== ====== ======= ============
mode, corner       start and end                                   levels arrival skew term
================== =============================================== ====== ======= ============
func setup, slow   ``u_resolver.entry_parity_low`` to              25     9.598   +0.068 ns
                   ``u_resolver.st_addr[5]`` (the entry select
                   into the statistics address), +0.076 ns
shift setup, slow  ``rst_n`` to ``u_resolver.u_clock_gate``        0      6.151   none (port)
                   (the reset's bound), +1.468 ns
func hold, fast    ``u_resolver.bank_width[18]`` to                0      1.135   +0.150 ns
                   ``u_resolver.rt_addr[3]``, +0.044 ns
================== =============================================== ====== ======= ============

The setup path launches at 2.204 ns from ``entry_parity_low`` on its early buffer (a
branch kept early on purpose for its paths into the divider and the fold) and is
captured at 2.244 ns behind the resolver's gate. The shift mode's hold path is the
same as the ``func`` one, +0.044 ns.

Clock leaves by branch
----------------------

The ``clk`` registers by branch, slow corner, late derate, on sign-off's extraction of
route 31's database (2.459 ns mean):

=================================== ======= ======= ======= =======
branch                              leaves  min ns  mean ns max ns
=================================== ======= ======= ======= =======
register tree (ungated)             4,561   2.186   2.443   2.621
``u_resolver.u_clock_gate``         548     2.384   2.517   2.971
``u_p2_fill.u_clock_gate``          532     2.397   2.423   2.459
``u_p2_fill.u_head_gate``           72      2.645   2.651   2.657
``u_stats.u_cache_gate``            346     2.546   2.597   2.817
=================================== ======= ======= ======= =======

The spread is 0.785 ns, and 0.295 ns between the first and the last percentile (2.358
to 2.653 ns). The aim of 0.30 ns is therefore met over 98% of the registers and missed
over all of them. Three things hold the ends:

- The earliest registers are kept early on purpose: ``u_st0``'s read registers and the
  entry and read selects hang on tree buffers 0.15 to 0.40 ns ahead of their leaves,
  for their paths into the statistics fold and the divider (2.186 ns at
  ``u_st0.rdata[12]``).
- The latest are 27 registers of the resolver's fold (``sum_mantissa``,
  ``align_large``, ``align_small``, ``child``, ``st_wdata``), placed about 400 um south of the
  resolver's branch, beside the statistics macros that they write. Their two leaf
  buffers (``clkbuf_leaf_86`` and ``clkbuf_leaf_96`` of the resolver's gate) sit 430
  to 450 um from their parent and arrive 0.41 to 0.43 ns after it, so the 27 clock
  pins see 2.956 to 2.971 ns. The paths from these registers have at least +2.1 ns of
  setup, and those into them +4.7 ns, so no endpoint group loses by it. The tree step
  pads their parent with three buffers (0.42 ns) for its other leaves. Hanging these
  two leaves ahead of the pads would take about that much off, which was not tried in
  this grade.
- Pass 2's head gate (the 72 output registers of ``m_rgb_tdata``), five divider shift
  registers and a few statistics cache registers on buffers of their own arrive 2.65
  to 2.82 ns.

Not run on route 31
-------------------

The views were not run through a top-level router, and the block's GDS was not checked
with fill or against the kit's density rules (*Varde-HLR integration*, section Fill and
density).
