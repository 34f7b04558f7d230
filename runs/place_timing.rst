Placed timing of the RTL
========================

Each run below is ``make place`` on the RTL of the day at merge queue depth 8, judged by
``scripts/place_timing.tcl``: placement parasitics, the func constraints (5% derates on
cells and nets, early and late, 250 ps setup uncertainty on ``clk``) and ideal clocks,
at the slow corner (1.08 V, 125 C). The target is a worst slack of -0.43 ns (5% of the
8.51 ns period), with scan flops and the four clock gates in place.

============ =========================================== =========== ============
run          flow                                        WNS (ns)    TNS (ns)
============ =========================================== =========== ============
1            stock placement (repair_design only), the   -8.22       -4,337
             func constraints in the flow
2            the flow's constraints with ``scan_en``     -9.23       -5,016
             free
2, by hand   ``repair_timing -setup`` on run 2 (240 s),  -0.39,      -218
             then legalization                           then -0.99
3            setup repair after repair_design and again  +0.005      0
             after legalization
4            as 3, with the new power grid               -0.008      -0.03
5            as 4, slew and load repaired with 10%       +0.003      0
             margin
6            as 5, newer RTL (one merge per beat)        +0.008      0
7            as 6, shared tie cells, newer RTL           -0.674      -47.8
7, by hand   as 7, one tie a pin                         -0.755      -41.1
8            as 7, timing-driven global placement        +0.137      0
9            as 8, newer RTL (47,089 cells, 6,353        +0.021      0
             flops), the committed flow
============ =========================================== =========== ============

The RTL changed between most runs, so small differences are the RTL's as much as the
flow's. Run 9 has 43,305 placed cells, 52.7% utilization, eight scan chains and no
failing setup endpoint; hold (-0.15 ns at the fast corner) waits for the clock tree.

Causes and fixes
----------------

In run 1 the 6,400 scan enables had a slew of 125 ns. ``scan_en`` is held at 0 by case
analysis in the func constraints, and neither port buffering nor repair_design touches
a constant net. The flow now reads ``constraints/varde_hlr_flow.sdc``, the func timing
with ``scan_en`` free, which also gives the shift paths their hold repair after the
clock tree. ``test_mode`` stays at 0 there: left free, it made 324 reset pins fail
recovery through the synchronizer bypass, which is static in every mode.

The -8 to -9 ns of runs 1 and 2 were mostly the flow. Their worst path in the
statistics unit had 23 logic levels and 17 ns of arrival, most of it in high-fanout
selects on chains of ``sg13g2_buf_1`` that repair_design had built. A setup repair at
placement resized 719 cells and added 344 buffers (+0.4% area), and the path went from
-9.2 to -0.4 ns. Legalizing cost another 0.6 ns, which a second repair after detailed
placement takes back (``place_repair.tcl``, ``place_post.tcl``).

Run 7 failed on one kind of path, from the resolver's ``parity`` to the ratio write
data ``rt_wdata``: 135 endpoints of 10 logic levels, with single-size cells
(``sg13g2_nand4_1``, ``nand3_1``) driving 60 to 95 fF of wire each. The resolver sits
east of the middle row and ``rt_wdata`` is pulled towards the ratio banks in the north
row. Timing-driven global placement keeps such cones together, and the same RTL placed
at +0.137 ns, for 50 s more of global placement.

Worst paths after run 9
-----------------------

The worst path of each unit within 1 ns of failing:

============ ======== ======== ====== ===================================================
unit         slack    arrival  levels path
============ ======== ======== ====== ===================================================
u_stats      0.021    7.884    35     ``u_st0.rdata[54]`` to ``held[18]``
u_resolver   0.316    7.583    10     ``read_parity`` to ``u_divider.shift_second[1]``
u_merge      0.333    7.568    19     ``rd2_bank`` to ``s1_value[2]``
u_ratio_a0   0.383    7.514    3      ``A_DOUT[29]`` to ``rdata[29]``
u_linebuf    0.422    7.498    2      even bank ``A_DOUT[0]`` to ``rdata[0]``
u_ratio_b0   0.477    7.417    3      ``A_DOUT[5]`` to ``rdata[5]``
u_st0        0.523    7.364    3      ``A_DOUT[61]`` to ``rdata[61]``
u_p2_fill    0.643    7.192    9      input ``s_rpl_tvalid`` to ``s_rpl_tready``
u_eq0        0.686    6.892    16     ``u_merge.n_label[2]`` to the macro's ``A_WEN``
u_labeler    0.913    6.985    19     ``s2_clip_b`` to ``s3_update_sum[59]``
============ ======== ======== ====== ===================================================

The statistics path from the captured bank word to ``held`` has 35 logic levels, the
only one well over the 25 that the RTL aims for, and it is the only path within 0.3 ns
of failing. In the runs before, the statistics cache update (``arith_select`` through
the aligned, rounded add into ``cache_entry``, 27 to 32 levels) held that place. The
SRAM read paths leave 0.38 to 0.9 ns with ideal clocks, before the 0.6 to 0.8 ns lead
that the clock tree is to give the macro clocks.

Still open
----------

Hold is not repaired before the clock tree. One macro address pin
(``u_eq1.u_macro/A_ADDR[6]``) exceeds its 0.60 ns slew limit by 20 ps, for the repair
after the tree.
