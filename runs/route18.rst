Routes 18 to 25: the 125 MHz grade
==================================

The grade closes ``clk`` at 8.0 ns with the outline, the macro rows and the pins of
release 1.0. Each run below is ``make route NUM_CORES=8`` of the commit's flow, judged
at the clock tree stage on placement estimates and after detailed routing on the
flow's own extraction (the kit's capacitance times 1.12 at the slow corner, as
sign-off extracts). None of them has been through sign-off yet. Slacks are at the
slow corner unless stated.

Route 18: release 1.0's flow at 8.0 ns
--------------------------------------

The first run changed only the period. The tree stage read -0.171 ns (TNS -13.4 ns),
global routing -0.543 ns, and the extracted routing -0.251 ns (TNS -8.2 ns). The
repair after routing then stopped::

    Error: detail_route.tcl, 73 invalid command name "NULL"

A net over its slew limit at 8.0 ns had a driver whose name the script looked up by
text, and the escaped brackets of a register name found no instance. The script now
takes the driver's pin from the timer directly, and an input port's pin where no
cell drives the net (commit 1e11b23).

The tree stage's worst path held ten ``sg13g2_buf_1`` in series within 20 um, 1.0 ns
of pure delay that setup repair had inserted (``rebuffer26796`` to ``rebuffer26832``),
on a path that had 1.1 ns of hold to spare. Taken out by hand, that path went from
-0.171 to +0.827 ns.

Route 19: windows, trunk and the first balancing
------------------------------------------------

Route 19 added the split ``entry_parity``, the per-macro lead windows, the ratio band
trunk, the far registers moved to a near leaf, and a first balancing that raised late
leaves one level and padded early ones. The SRAM leads came out inside every window,
the trunk gave ``u_ratio_b0`` 1.080 ns and ``u_ratio_a0`` 0.937 ns, and the resolver's
worst path rose from -0.245 to +0.135 ns. After routing only the statistics engine
failed, 290 endpoints down to -0.273 ns, all from ``u_stats.read_select``. The clock
spread was 0.868 ns, from ``u_resolver.cycle_count[4]`` at 2.225 ns to
``u_resolver.rt_addr[8]`` at 3.093 ns: raising leaves by whole levels overshot, and a
leaf north of the middle row sat 900 um from its parent.

Route 20: the exponent select and delay chains
----------------------------------------------

Route 20 added the exponent's own read select and a second balancing, which moves a
late leaf onto a near tree buffer that arrives early enough. Its tree stage read
-0.311 ns (TNS -9.8 ns). The worst path again held a run of 13 ``sg13g2_buf_1``
within 15 um, 1.4 ns, with +1.08 ns of hold through it. Taking out every run of three
or more such buffers in series (99 buffers in 11 runs) gave -0.137 ns (TNS -2.5 ns)
with hold unchanged, so the flow now does so after every setup repair and repairs
hold again. The run was stopped at detailed routing.

Route 21: the chains removed
----------------------------

Route 21 is route 20's design with the delay chains taken out after the tree stage's
repair (114 buffers in 13 runs) and with the statistics read selects hung on a tree
buffer 0.15 to 0.40 ns earlier. The tree stage read -0.095 ns (TNS -2.8 ns). After
routing and the repair on extracted wires, only the accumulator's update paths fail,
279 endpoints down to -0.122 ns, on the flow's extraction::

    -0.122  u_stats.held[54] -> u_stats.held[45]         launch 2.662, capture 2.650
    -0.090  u_st0.rdata[54]  -> u_stats.held[49]         launch 2.501, capture 2.593

The worst path has no skew left to trade (-0.012 ns): ``held`` launches and captures
behind the same clock gate. It runs from the entry's exponent through the alignment
shift, the 19-bit adders and their carry into the selection of 54 result bits. Two of
its x1 gates (``sg13g2_o21ai_1``, for which the kit has no stronger size) drive 40 fF
at 0.64 to 0.67 ns of slew, and cost about 1.2 ns with the buffer after one of them.
Every other group has at least +0.100 ns. ``make check-clocks`` passed at both corners
with every lead inside its window:

========================== ======= ============== ======== ========
macro                      lead    window         read     input
========================== ======= ============== ======== ========
``u_eq0``                  0.348   0.25 to 0.42   +0.452   +1.000
``u_eq1``                  0.696   0.25 to 1.02   +1.132   +0.849
``u_linebuf.u_bank_even``  0.837   0.25 to 1.20   +0.819   +1.026
``u_linebuf.u_bank_odd``   0.737   0.30 to 1.20   +0.606   +0.960
``u_st0``                  0.619   0.50 to 0.76   +0.227   +0.131
``u_st1``                  0.594   0.25 to 0.86   +0.693   +0.431
``u_ratio_a0``             0.736   0.57 to 1.20   +0.461   +0.244
``u_ratio_a1``             0.672   0.25 to 1.20   +0.678   +2.318
``u_ratio_b0``             0.960   0.73 to 1.20   +0.985   +0.760
``u_ratio_b1``             0.756   0.25 to 1.20   +0.980   +0.756
========================== ======= ============== ======== ========

Leads and slacks in ns at the slow corner on the flow's extraction, 8.0 ns.

The ``clk`` spread is 1.002 ns at the slow corner, from ``u_stats.read_select[1]``
(2.149 ns, early on purpose) to ``u_resolver.rt_wdata[30]`` (3.151 ns). Between the
first and last percentile it is 2.343 to 2.783 ns. What holds the aim of 0.30 ns:

- The read selects, taken 0.3 ns early for the accumulator's paths.
- The resolver's registers north of the middle row (the 32 ratio write data registers
  and about 20 of the divider's), which hang on leaves that sit up to 900 um from
  their parent across the row, up to 0.7 ns after the median. The resolver's gate
  tree has no buffer north of the row, and a branch of its own there (tried on the
  harness, fed from the gate output or from higher up the gate's tree) made the whole
  gated tree 0.7 ns late or left it as late. These registers launch into the ratio
  macros' inputs, which is why ``u_ratio_a0``'s input slack is the smallest.
- Single leaves on the ungated tree at both ends, which the balancing moves only when
  a strong buffer with a free output lies within 250 um.

Route 22: a crash in the repair after routing
---------------------------------------------

Route 22 is route 21's flow with the balancing moving late leaves only onto
``sg13g2_buf_8`` and ``sg13g2_buf_16`` (a padding ``sg13g2_buf_4`` had taken eight
leaves on route 21 and came out 0.28 ns late). It repeated route 21's placement. In
the repair after routing, which then also took out the delay chains that setup repair
had left on the routed design (15 buffers in 4 runs), the detailed router stopped::

    drt::FlexPA::genInstRowPattern(...)
    Command terminated by signal 11

The flow no longer adds buffers in the setup repairs after the tree stage (global
routing and the repair after routing run the repair with its other moves), so no
chain has to be taken out of a routed design. A run of route 22's design with that
change was stopped at global routing when route 23 came in.

Route 23: synthesis mapped for delay
------------------------------------

Every run so far had synthesized with ABC's area mapping, which turned the
accumulator's 19-bit adders into ripple chains of ``sg13g2_nor2`` and ``sg13g2_inv``
pairs. Route 23 is route 22's flow with ABC's delay mapping at the grade's period. The
netlist has 29,619 cells without ABC buffers against 35,338, and 584,681 um2 of cell
area against 566,318 (3% more), so the floorplan's estimate came out at 52.5% and
within its two points of 52%. At the tree stage it read -0.167 ns (TNS -7.2 ns), but
after routing -0.147 ns (TNS -0.2 ns) before the repair, and after it one endpoint
failed on the flow's extraction::

    -0.035  u_resolver.entry_parity_low -> u_resolver.u_divider.shift_first[13]
            launch 2.626, capture 2.495
    +0.119  u_st0.rdata[55] -> u_stats.held[54]

The accumulator now passes. The failing path starts at the resolver's entry select on
the ungated tree and ends behind the resolver's gate, 0.131 ns earlier, which is review
case 2 again at a smaller scale. The ``clk`` spread was 2.196 to 2.898 ns, and 2.416 to
2.731 ns between the first and last percentile.

Route 24: no buffer move after the tree stage
---------------------------------------------

Route 24 is route 23's design with the resolver's entry selects taken early and with
the setup repairs of global routing and after routing run without the buffer move.
Before the repair after routing it read -0.286 ns (TNS -1.2 ns), all but one failing
path from ``u_resolver.entry_parity_low`` into the divider, now with +0.027 ns of skew
in its favor: without the buffer move the select's 32-bit fanout was left with fewer
buffers, and the path came out 0.4 ns slower than on route 23. The run was stopped, and
the buffer move is back in both repairs. Only the delay chains of placement and the
tree stage are taken out.

Route 25: the buffer move back after routing
--------------------------------------------

Route 25 is route 24's design with the buffer move back in the setup repairs of global
routing and after routing. It repeated route 24's tree stage and started at global
routing, which read -0.222 ns (TNS -15.7 ns). After routing, before the repair, it
read -0.175 ns (TNS -0.45 ns), and after the repair two endpoints fail on the flow's
extraction::

    -0.071  u_resolver.entry_parity_low -> u_resolver.u_divider.shift_second[13]
            launch 2.448, capture 2.477
    -0.060  u_resolver.entry_parity_low -> u_resolver.u_divider.shift_first[13]
    +0.041  u_st0.rdata[56] -> u_stats.held[54]

Every other group has at least +0.041 ns. The entry select now launches 0.029 ns
before the capture, so the miss is the path itself: the select of 32 bits of the
statistics word, the fold's alignment and the divider's first step. Splitting the
select again, or taking the divider's operand from a register, is the next step.

``signoff run signoff/varde_hlr_125.toml --only`` with every check but DRC, on route
25's final database and GDS, printed::

    FAIL  rebuilt      0 of 4 items passed, 0 s
    FAIL  slack        38 of 39 items passed, 100 s
            fail setup/func/slow_1p08V_125C: -0.07122 ns (at least 0),
            u_resolver.entry_parity_low$_DFFE_PN0P_/Q to
            u_resolver.u_divider.shift_second[13]$_DFFE_PP_/D; 2 of 12980 endpoints
            miss, by 0.1314 ns in all
    PASS  lvs          12 of 12 items passed, 578 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for varde_hlr_125: run once with
            --record, and commit it
    SIGNOFF FAIL varde_hlr_125 (not signed off): 27 passed; failed: slack, rebuilt,
    record; not run: frozen, drc, levels, faults

Every other check passed: bench, coverage, mutants, gate simulation, equivalence to
the synthesized netlist and to the RTL, crossings, placement, macros, grid, routing,
antennas, power, IR drop, LVS, the clock checks, electrical limits, the constraint
checks and the die-area goal. ``rebuilt`` compares release 1.0's committed views, and
``record`` finds no row for the grade, since only the grade's release run writes both.

Sign-off's worst paths, as its timer read them:

================== ========================================= ====== ======= ============
mode, corner       start and end                             levels arrival skew term
================== ========================================= ====== ======= ============
func setup, slow   ``u_resolver.entry_parity_low`` to        21     9.737   -0.181 ns
                   ``u_resolver.u_divider.shift_second[13]``
                   (resolver), -0.071 ns
shift setup, slow  ``rst_n`` to ``u_resolver.u_clock_gate``  n/a     n/a    none
                   (reset bound), +2.144 ns
func hold, fast    ``u_p2_fill.spare[568]`` to               0      1.162   +0.169 ns
                   ``u_p2_fill.s6_data[64]`` (pass 2),
                   +0.034 ns
================== ========================================= ====== ======= ============

The skew terms are the capture clock's early arrival less the launch clock's late
arrival plus the reconvergence credit: 2.241 less 2.448 plus 0.026 ns for the setup
path, whose two clock paths part near the root, so the 5% derate acts on nearly all of
them. The hold path is a scan hop inside pass 2.

The other figures: hold +0.095 ns at the slow corner and +0.034 ns at the fast one,
53.5 mW on the workload at 8.0 ns, 1.26 mV of static drop on VDD and 1.18 mV on VSS,
76.8 ps of clock-pin slew at the typical corner, and 2.84 m of wire. The own checks
passed on the same build: ``make reset-x``, ``check-scan`` (8 chains), ``check-tm2-final``,
``check-floorplan``, ``check-withdrawn-final``, ``check-input-diodes`` and
``check-antenna-strict``. ``make routed-png`` drew the routed layout, which was
committed as ``runs/varde_hlr_routed_125.png`` and has since been replaced by release
1.1's (route 31).

``make check-clocks`` passed at both corners with every lead inside its window:

========================== ======= ============== ======== ========
macro                      lead    window         read     input
========================== ======= ============== ======== ========
``u_eq0``                  0.371   0.25 to 0.42   +0.572   +1.041
``u_eq1``                  0.721   0.25 to 1.02   +1.106   +1.180
``u_linebuf.u_bank_even``  0.752   0.25 to 1.20   +0.674   +1.458
``u_linebuf.u_bank_odd``   0.714   0.30 to 1.20   +0.725   +0.795
``u_st0``                  0.531   0.50 to 0.76   +0.390   +0.410
``u_st1``                  0.536   0.25 to 0.86   +0.703   +0.482
``u_ratio_a0``             0.825   0.57 to 1.20   +1.047   +0.620
``u_ratio_a1``             0.752   0.25 to 1.20   +0.731   +1.870
``u_ratio_b0``             0.981   0.73 to 1.20   +1.257   +0.649
``u_ratio_b1``             0.760   0.25 to 1.20   +0.876   +1.033
========================== ======= ============== ======== ========

Leads and slacks in ns at the slow corner on the flow's extraction. At the fast corner
the leads are 0.174 to 0.474 ns, inside 0.10 to 1.50 ns, and the macros' input hold
is +0.068 ns or more after repair.

The ``clk`` registers by branch, slow corner, late derate (2.526 ns mean):

=================================== ======= ======= ======= =======
branch                              leaves  min ns  mean ns max ns
=================================== ======= ======= ======= =======
register tree (ungated)             4,561   2.188   2.505   2.773
``u_resolver.u_clock_gate``         548     2.477   2.564   2.768
``u_p2_fill.u_clock_gate``          532     2.455   2.562   2.676
``u_p2_fill.u_head_gate``           72      2.664   2.668   2.673
``u_stats.u_cache_gate``            346     2.607   2.660   2.853
=================================== ======= ======= ======= =======

The spread is 0.664 ns at the slow corner and 0.265 ns at the fast one, and 0.289 ns
(2.408 to 2.697 ns) between the first and last percentile at the slow corner. The
aim of 0.30 ns is met over 98% of the registers and missed over all of them. The
earliest registers are the six selects, 0.15 to 0.33 ns ahead on purpose. The latest
are registers of the statistics cache, hung on buffers of their own because no leaf
of the cache's tree lay within 150 um of them. The resolver's registers north of the
middle row, 0.7 ns late on route 21, now arrive with the rest (the resolver's branch
ends at 2.768 ns). The placement changed with the delay mapping, and the cause was not
traced further.

Route 17 against route 25
-------------------------

=================================== ========================= =========================
figure                              release 1.0 (route 17)    125 MHz grade (route 25)
=================================== ========================= =========================
period                              8.51 ns                   8.0 ns
setup, func, slow                   +0.185 ns (sign-off)      -0.071 ns (sign-off)
setup, shift, slow                  +2.300 ns (sign-off)      +2.144 ns (sign-off)
hold, slow and fast                 +0.162, +0.041 ns         +0.095, +0.034 ns
clk skew, slow and fast             0.626, 0.324 ns           0.664, 0.265 ns
clk insertion, slow                 2.229 to 2.855 ns         2.188 to 2.853 ns
SRAM leads, slow                    0.625 to 0.754 ns         0.371 to 0.981 ns
placed cells, no fill or macros     45,877                    40,169
hold delay cells                    389, none at a macro      459, none at a macro
power                               50.007 mW at 117.5 MHz    53.5 mW at 125 MHz
IR drop                             1.44, 1.27 mV             1.26, 1.18 mV
wire length                         2.93 m                    2.84 m
=================================== ========================= =========================
