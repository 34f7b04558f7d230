Clock trees, routing and GDS
============================

The runs below take the RTL at merge queue depth 4 from synthesis to the GDS with
``make gds``. Trials 1 to 6 were scratch runs of the clock tree step alone on the
placement of the RTL before it (placement run 9), to settle how the SRAM clocks hang.
Slack is the flow's own report (``varde timing``): placement parasitics after the tree,
global-route parasitics at global route, and the extracted layout at the end, with the
flow's constraints (``scan_en`` free) at both corners. The SRAM lead is the mean late
arrival at the ``clk`` registers less the late arrival at the macro's ``A_CLK``.

Clock structure
---------------

The tree builder makes an H-tree of ``sg13g2_buf_16`` for each clock, with leaf clusters
of 8 and a buffer every 100 um: on ``clk`` 905 buffers and 14 to 15 levels to the
ungated registers, and 73 to 134 buffers under each of the four clock gates, balanced
against them; on ``pclk`` 65 buffers and 7 levels. The clock pin enters at the south
edge, so the trunk runs to the middle of band A first, and the ungated ``clk`` registers
see 2.10 to 2.63 ns (mean 2.38) at the slow corner and 0.87 to 1.16 ns (mean 1.00) at
the fast one, extracted; ``pclk`` 1.13 to 1.32 ns and 0.47 to 0.55 ns.

The ten SRAM clock pins are taken off ``clk`` before the tree is built
(``clock.tcl``) and each is hung after it (``clock_post.tcl``) on a chain of
``sg13g2_buf_8`` from an earlier net of the ungated tree in the macro's own logic band,
with hops of 300 um at most. The source and chain length are chosen for a lead of
0.70 ns; a chain that misses 0.62 to 0.78 ns gains or loses buffers from its source until
it fits. The constraints are then read again, with the port delays on the register
nearest the mean arrival, and setup and hold are repaired at both corners.

SRAM clock trials
-----------------

====== ================================================ ============= ======== ========= =======
trial  how each SRAM clock hangs                        slow lead     outside  setup     hold
                                                        (ns)          window   (ns)      buffers
====== ================================================ ============= ======== ========= =======
1      one buffer at the pin, from the nearest tree net 0.01 to 1.17  8        -0.472    462
       of the wanted arrival (up to 1,850 um away)
2      as 1, source within 150 to 600 um                0.19 to 0.72  5        -0.437    561
3      chains of buffers 150 um apart, no shared source -0.13 to 0.76 4        +0.002    406
4      as 3, shared sources allowed                     0.47 to 0.77  2        +0.004    395
5      as 4, hops of 300 um                             0.63 to 0.92  1        -0.006    384
6      as 5, a missed chain resized from its source     0.63 to 0.77  0        -0.018    n/a
====== ================================================ ============= ======== ========= =======

In trial 1 the nets of the wanted arrival lay up to 1,850 um from the pins, and an
unbuffered clock wire of that length added 0.4 to 0.57 ns of its own. In trials 2 and 3
the early tree runs through band A, so the four ratio macros in band B found few sources
and none within reach. Trial 5 swung between two sources for ``u_st1`` through all ten
rounds; trial 6 keeps the source and changes the chain's length, and settled in four
rounds.

Routed runs
-----------

Run 1 was the first tree of the depth-4 RTL with trial 5's chains: ``u_eq0`` and
``u_eq1`` led by 0.98 and 0.84 ns, and it was stopped at global route. Run 2 allowed
chains up to six buffers longer than their shortest; ``u_eq0`` still led by 1.02 ns
after ten rounds, and it was stopped in detailed routing, which led to trial 6. Run 3
reached the GDS with trial 6's chains. Its written netlist named a chain buffer and its
output net alike, which Yosys refuses, so every sign-off check that reads the netlist
stopped. Run 4 is run 3 with the names apart: its placement and wiring are the same to
the micron, but its extracted SRAM leads are 0.05 to 0.18 ns shorter and its slow-corner
hold 0.064 ns less, since run 3's parasitics could not be read back onto the chain nets
that shared a name with a cell. The figures below are run 4's.

=================== ====================== ====================== ======== ==============
stage (run 4)       slow setup WNS / TNS   hold WNS slow / fast   overflow hold buffers
=================== ====================== ====================== ======== ==============
clock tree          +0.033 / 0 ns          +0.099 / +0.051 ns     n/a      505
global route        -0.015 / -0.065 ns     +0.183 / +0.039 ns     0        136 more
final, extracted    +0.171 / 0 ns          +0.114 / +0.039 ns     0        641 in all
=================== ====================== ====================== ======== ==============

Fast-corner setup is +2.35 to +2.61 ns throughout. From the logs::

  [INFO FLW-9120] varde timing: clock tree, slow corner, setup WNS 0.033 ns TNS 0.000 ns, hold WNS 0.099 ns TNS 0.000 ns
  [INFO GRT-0096] Final congestion report:
  Total          1734956        396232           22.84%             0 /  0 /  0
  [INFO GRT-0015] Inserted 39 diodes.
  [INFO DRT-0199]   Number of violations = 12022.
  [INFO DRT-0199]   Number of violations = 2503.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 4 diodes.
  [INFO ANT-0002] Found 0 net violations.
  Design area 1801010 um^2 55% utilization.
  [INFO FLW-9120] varde timing: final, slow corner, setup WNS 0.171 ns TNS 0.000 ns, hold WNS 0.114 ns TNS 0.000 ns
  [INFO FLW-9120] varde timing: final, fast corner, setup WNS 2.605 ns TNS 0.000 ns, hold WNS 0.039 ns TNS 0.000 ns

Global routing used 36% of Metal2, 43% of Metal3, 6% of Metal4 and 20% of Metal5 with
the adjustments of ``grt_adjust.tcl``; detailed routing took 10 minutes on 8 threads to
no violation, and one antenna round of 4 diodes another 3. Wire length is 2.89 m with
333,265 vias. The final database has 6,223 flops, 1,409 clock buffers, 43 antenna diodes
and 424,836 instances with 379,968 fill cells (``sg13g2_fill_1`` and ``_2`` only).

SRAM lead after extraction
--------------------------

========================= =============== =============== ===============
macro                     tree, estimated final, slow     final, fast
========================= =============== =============== ===============
``u_eq0``                 0.728           0.547           0.246
``u_eq1``                 0.655           0.482           0.217
line buffer even          0.644           0.608           0.255
line buffer odd           0.638           0.582           0.241
``u_ratio_a0``            0.667           0.651           0.278
``u_ratio_a1``            0.685           0.643           0.274
``u_ratio_b0``            0.656           0.641           0.267
``u_ratio_b1``            0.669           0.679           0.288
``u_st0``                 0.719           0.703           0.290
``u_st1``                 0.722           0.708           0.291
========================= =============== =============== ===============

The chains are set on placement estimates, which read the tree 0.41 ns slower than the
extracted layout (mean 2.79 against 2.38 ns at the slow corner). The chains gain less
from extraction than the tree does, so every lead shrinks, by up to 0.17 ns for the
two equivalence macros, whose chains have the most buffers: ``u_eq0``, ``u_eq1`` and
the odd line buffer end under the specification's 0.6 ns.

Still open
----------

- Three SRAM leads lie under 0.6 ns after extraction (0.48 to 0.58 ns). Setting the
  chains on global-route parasitics, or aiming them 0.1 ns higher at the tree, is the
  next step; trimming them on the routed layout would cost an ECO route.
- 641 hold buffers, against about 550 in the specification's cell budget: 505 after the
  tree and 136 more at global route.
- Global route reads -0.015 ns of setup at the slow corner, which extraction turns into
  +0.171 ns; the flow does not repair setup after global route.
- ``report_clock_skew`` compares the registers with the clock gates' own pins and reads
  2.18 ns; the spread of the register leaves above is the figure that counts.
- The sign-off run on run 4 is recorded in ``signoff_full.rst``.
