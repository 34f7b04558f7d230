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
             after legalization (``place_repair.tcl``,
             ``place_post.tcl``)
4            as 3, with the new power grid               -0.008      -0.03
5            as 4, slew and load repaired with 10%       +0.003      0
             margin
6            as 5, on the RTL with one merge per beat    +0.008      0
             (47,159 cells, 6,292 flops)
============ =========================================== =========== ============

The RTL changed between the runs, so the small differences from run 3 on are the RTL's
as much as the flow's.

Cause
-----

In run 1 the 6,400 scan enables had a slew of 125 ns. ``scan_en`` is held at 0 by case
analysis in the func constraints, and neither port buffering nor repair_design touches
a constant net. The flow now reads ``constraints/varde_hlr_flow.sdc``, the func timing
with ``scan_en`` free, which also gives the shift paths their hold repair after the
clock tree. ``test_mode`` stays at 0 there: left free, it made 324 reset pins fail
recovery through the synchronizer bypass, which is static in every mode.

The -8 to -9 ns of runs 1 and 2 were mostly the flow. Their worst path in the
statistics unit had 23 logic levels and 17 ns of arrival, of which most was high-fanout
selects on chains of ``sg13g2_buf_1`` that repair_design had built. A setup repair at
placement resized 719 cells and added 344 buffers (+0.4% area), and the path went from
-9.2 to -0.4 ns. Legalizing cost another 0.6 ns, which the second repair after detailed
placement takes back.

Worst paths after run 6
-----------------------

All slacks are positive, but thin. The worst path of each unit within 1 ns of failing:

============ ======== ======== ====== ===================================================
unit         slack    arrival  levels path
============ ======== ======== ====== ===================================================
u_resolver   0.008    7.807    9      ``parity`` to ``rt_wdata[11]``
u_stats      0.021    7.865    32     ``arith_select[0]`` to ``cache_entry[56]``
u_p2_fill    0.045    7.848    5      input ``m_rgb_tready`` to ``m_rgb_tdata[1]``
u_merge      0.130    7.749    16     ``s2_label[17]`` to ``cache_label[31]``
u_st0        0.140    7.740    3      ``A_DOUT[60]`` to ``rdata[60]``
u_linebuf    0.145    7.777    2      even bank ``A_DOUT[0]`` to ``rdata[0]``
u_labeler    0.173    7.698    19     ``s2_clip_b`` to ``s3_update_sum[57]``
u_ratio_a0   0.180    7.723    3      ``A_DOUT[0]`` to ``rdata[0]``
u_eq0        0.195    7.655    17     ``u_merge.n_label[2]`` to ``read_pending``
top          0.241    7.637    18     ``u_merge.s2_label[17]`` to a top-level flop
============ ======== ======== ====== ===================================================

The statistics cache update (``arith_select`` through the aligned, rounded add into
``cache_entry``) has 32 logic levels, the only path well over the 25 that the RTL aims
for, and run 5 had it at 3 ps. ``parity`` of the resolver fans out to the divider, the
ratio write data and the enables of all four ratio macros, and only sizing keeps it at
8 ps. The SRAM read paths leave 0.14 to 0.9 ns with ideal clocks, before the 0.6 to
0.8 ns lead that the clock tree is to give the macro clocks. ``m_rgb_tready`` reaches
the 72 output data registers within its 3.8 ns input budget with 45 ps to spare.

Still open
----------

Hold is not repaired before the clock tree (-0.16 ns at the fast corner). A few macro
input pins still exceed their slew limit (0.60 ns) by up to 0.12 ns, and a few SRAM
outputs their 0.064 pF load by less than 1 fF. Both are electrical items for the repair
after the clock tree.
