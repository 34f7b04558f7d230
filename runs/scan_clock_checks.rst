Scan shift and clock tree measurement
=====================================

Two checks that sign-off does not make: ``make check-scan`` flushes every scan chain
of a database's netlist in simulation, and ``make check-clocks`` measures the clock
tree at the slow and fast corners. ``make test-scan`` and ``make test-clocks`` plant
faults and expect each check to fail on them.

Scan shift
----------

``scripts/scan_shift.py`` writes the netlist of a copy of the database into
``build/scan/``, makes cell models from the kit's Liberty with Yosys ``read_liberty``
(the clock gate's model is the bench's own, as ``read_liberty`` leaves out cells
described by a state table), traces each chain from ``scan_in`` to ``scan_out`` and
compares clock, length, first and last flop with the flow's chain report. It then
simulates the netlist in Verilator with the kit's SRAM models: ``test_mode`` and
``scan_en`` high, both clocks at 40 ns, a random bit into every chain each shift, for
twice the longest chain. After a chain's length in shifts, ``scan_out`` must repeat
``scan_in`` bit for bit for the rest of the run, at least one more chain length.

=========================== ============================ ====================
database                    chains (flops)               result
=========================== ============================ ====================
placed, 43,315 instances    7 x 883 or 884, 167 on pclk  PASS, 27 s
first flow tree, 44,656     6 x 865, 866, 167 on pclk    PASS, 28 s
trial tree, filled          as the placed run            PASS, 33 s
trial tree, routed          as the placed run            FAIL: the chain report
                                                         had moved on to a
                                                         newer run
=========================== ============================ ====================

The filled trial had 131,442 filler and decap cells and an antenna cell on a clock
net in its netlist. The routed trial failed on the comparison with the report, as it
should: the report belonged to a newer placement than the database.

The flow's tree names 45 of its SRAM clock buffers after their output nets. Verilog
keeps nets and instances in one name space, so Verilator refused that netlist; the
netlist writer now renames such nets in its copy of the database.

Planted faults, each in a copy of the netlist of the first flow tree:

================================== ===================================================
fault                              result
================================== ===================================================
``SCD`` of a flop in chain 3 tied  the trace stops after the flop before it, 433 flops
low                                are on no chain, 429 of 876 bits differ
``SCD`` of two flops at the same   ``scan_in[1]`` reaches ``scan_out[2]`` and back,
place in chains 1 and 2 swapped    450 of 876 bits differ on each
``SCE`` of a flop in chain 5 tied  the trace passes; 440 of 876 bits differ
low
no chain report                    fails before the build
================================== ===================================================

The third case is why the simulation stays: a flop held out of shift leaves the chain's
structure intact.

Clock tree
----------

``scripts/clock_measure.tcl`` runs in one OpenROAD session for each corner, with the
func constraints read again with ``::clock_tree_built`` set and the clocks propagated.
A routed database is extracted with the platform's rules, a placed one estimated. It
reports, over the register clock pins, the late arrival of the rising edge (insertion
delay) and its spread (skew); the lead of each SRAM's ``A_CLK`` over the mean ``clk``
register arrival, against the specification's 0.6 to 0.8 ns at the slow corner; and
the slew at every pin of both trees against the constraints' clock-path limit where
they set one, else Liberty's. It fails where a lead or a slew misses, where a register
sits on the port's net or behind its first cell (no tree), and where a tree pin has no
slew.

First flow tree, placement parasitics:

============================== =============== ===============
figure                         slow            fast
============================== =============== ===============
``clk`` insertion, mean        2.790 ns        1.490 ns
``clk`` insertion, range       2.423 to 3.050  1.270 to 1.713
``clk`` skew                   0.627 ns        0.443 ns
``pclk`` insertion, mean       1.516 ns        0.820 ns
``pclk`` skew                  0.298 ns        0.210 ns
SRAM lead                      0.635 to 1.018  0.310 to 0.575
worst clock slew, registers    0.499 ns        0.481 ns
worst clock slew, SRAM pins    0.039 of 0.595  0.018 of 0.380
============================== =============== ===============

Nine leads are within the window at the slow corner; ``u_eq0``'s is 1.018 ns, 0.22 ns
over, so ``check-clocks`` fails. The fast leads are about half the slow ones, as the
specification expects. The specification sets no target for skew or insertion delay,
so these are reported only.

The constraints set no clock-path slew limit yet. OpenSTA's slew report leaves out
``set_max_transition -clock_path`` altogether, so the script reads the limit from the
constraints as written back and applies it, never above Liberty's.

Before the flow had a tree, the script was tried on a quick tree of its own
(``make clock-trial``) and on that tree routed: the SRAMs there lag the registers by
0.13 to 0.29 ns at the slow corner, as the stock tree builds no lead.

Planted faults, at the slow corner, each against an item that the clean tree passes:

=============================================== =========================================
fault                                           result
=============================================== =========================================
the placed database, no tree                    registers 0 to 1 cells from the port;
                                                SRAM clock slew up to 95 ns
constraints with a 10 ps clock-path slew limit  all 8,931 ``clk`` and 342 ``pclk`` tree
                                                pins over it
a delay cell for the buffer ahead of ``u_st0``  its lead falls from 0.715 to 0.216 ns
=============================================== =========================================

Not measured yet: the routed and final databases of the flow, and the corners' own
RC (placement estimates and the extraction rules are nominal at both corners).
