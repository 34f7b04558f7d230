Routes 5 and 6 and the repair on extracted wires
================================================

Route 5 is the first run with the fixes that the sign-off of route 4 asked for
(``signoff_full.rst``). It ran from synthesis to the GDS at 8 threads on the flow of
commits d031ddf and 6db4531, with the outline of route 4 (die 2,606.88 x 1,334.34 um).
Route 6 was the same flow with the frozen outline, and stopped at global routing. The
repair stage after detailed routing was then written and tried on route 5's routed
database.

Route 5
-------

Every stage now estimates wires per corner: the slow corner at 1.12 and the fast at
0.88 of the platform's capacitance, with the technology's 20 ohm vias, as sign-off
extracts them. The stock detailed placement step reloads the nominal values, so the
repair after it loads the corner values again. Slew and load margins went from 10% to
20%, and setup was repaired with 0.1 ns to spare.

After the tree, 18 loads that the tree builder had hung across the middle macro row
moved to a buffer of the same tree on their own side (2 had none within 60 ps)::

    [INFO FLW-9117] varde clock: 18 tree loads moved to a buffer on their side of the middle row, 2 left
    [INFO FLW-9115] varde clock: clknet_0_u_p2_fill.head_clk split into 2 groups of its 16 loads

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,goals,placement``
on the final database (``build/signoff/runA``):

=========================== ============================ ==============================
item                        route 4 (full sign-off)      route 5
=========================== ============================ ==============================
setup, func, slow           -0.192 ns, 39 endpoints      +0.182 ns
hold, fast                  +0.046 ns                    +0.002 ns
slew, slow                  15 SRAM inputs, 0.737 ns     4 pins, 0.682 ns
                                                         (``u_bank_even`` ``A_DIN[32]``)
loads over the limit        24, 361 fF                   none
fanout                      one clock buffer at 16       none
port buffers                passed                       12 test ports without one
clock-pin slew, typical     236 ps at 2 pins             152 ps at 1 pin
placed cells                43,300                       44,989
utilization                 55%                          55.1%
=========================== ============================ ==============================

The flow's own final report, on the kit's nominal extraction, read +0.515 ns of setup and
-0.014 ns of hold at the fast corner, so it is no guide at either corner. The goals
check had no bench figures because the bench was left out of the run.

Three causes remained. The four slews are weak gates (``a22oi_1``, ``nor2_1``) driving
SRAM inputs, whose wires extracted up to 37% slower than the global-route estimate.
The stock port buffering runs before the chains are stitched and skips ``test_mode``,
which the flow holds by case analysis, so the scan ports and ``test_mode`` met logic
directly. The clock-pin slew is one register that the tree builder hung on a level-4
net 730 um from its driver, with five leaf buffers as the other loads.

Route 6
-------

The same flow with the frozen outline (die 2,668.32 x 1,334.34 um, the core unchanged)
placed and built the tree as route 5 did (+0.096 ns of setup after the tree), but its
repair at global route ended at -0.241 ns with 295 endpoints in ``u_stats``, and the
incremental routing after the hold buffers stopped::

    final |  5 | 193 | 59 | 0 | 71 | +0.1% | -0.241 | -157.8 | -25.7 | 295 | u_stats.cache_entry\[119\]$_SDFFE_PP0P_/D
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental router wrote no congestion report, so the place of the overflow is
not known. The first routing of the same run had no overflow (Metal2 35%, Metal3 43%,
Metal4 6% and Metal5 20% used). Route 5 had read 0.13 ns better once extracted than at
the end of global route, so the setup margin at global route was dropped to 0 for the
next run, which leaves less for that repair to insert.

Repair on the extracted wires
-----------------------------

``flow/varde_hlr/route_eco.tcl`` runs after detailed routing. It extracts the routed
database in a session of its own (extraction drops the router's patches), reads the
two SPEF files, repairs setup and hold, buffers every net over a slew, load or fanout
limit at its driver, legalizes only the changed cells and routes them again. The
resizer judges its own moves on estimated wires even with extracted ones read:
``repair_design`` reported the slews as repaired and left them as they were, so the
drivers are buffered by the script instead.

On route 5's routed database (a scratch copy, 8 threads, about 6 minutes):

=========================== ============== =================
item                        before         after
=========================== ============== =================
setup, slow, extracted      +0.182 ns      +0.18 ns
hold, fast, extracted       +0.014 ns      +0.04 ns
slew, load or fanout misses 4 slews        none
new cells                                  4 drive buffers, 4 hold buffers
router violations                          0
=========================== ============== =================

The extraction agreed with sign-off's to the picosecond on setup; on hold it read
12 ps more than sign-off did, so the stage repairs hold to 0.04 ns. The timer also
counts antenna diodes as fanout, which sign-off does not, so those are left out of
the fanout repair.

The port buffers, a buffer beside each sink over 200 um from its tree buffer (23 on
route 5's tree) and this stage went into the flow before the next run.
