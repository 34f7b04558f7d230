Floorplan of the RTL
====================

The core is derived from each synthesized netlist by ``floorplan_size.tcl``, and the
macros, pins and rows follow from it. The numbers below are those of placement run 9
(``place_timing.rst``), at merge queue depth 8.

Core
----

======================================= =====================================
synthesized cells                       47,089 (35,975 without ABC buffers)
synthesized area without ABC buffers    577,275 um2
scan twins of 6,353 flops               +92,215 um2
placement allowance                     5% (port, tie and repair buffers)
cells at placement                      702,965 um2
macros                                  1,009,908 um2
core at 52%                             2,567.04 x 1,285.20 um (3.299 mm2)
die, with 25 um for the supply ring     2,617.92 x 1,338.12 um
after the tree and repair (+18% cells)  about 56%
======================================= =====================================

The plan's core of 2,480 x 1,240 um held 0.59 mm2 of cells, which is what synthesis
gives before scan. The scan twins add 0.09 mm2, so the core is 3.5% larger in each
direction at the same 2:1 aspect and 52%. The floorplan check read 52.6% after global
placement and 52.7% after repair and detailed placement.

Macros
------

The rows start at the west edge of the core. The north and south rows lie on the core
edges and the middle row splits the height left, so the two logic bands are 356.8 um
(band A, pass 1) and 354.4 um (band B, pass 2) high, far more than the 40 um wanted in
front of the pins.

====== ======================================== ============= =======================
row    macros, west to east                     orientation   free to the east edge
====== ======================================== ============= =======================
north  ratio A0, B0, A1, B1 (416.64 um each)    R0, pins S    840 um (APB registers)
middle line buffer even, odd (784.48 um each)   R0, pins S    978 um (resolver, merge)
south  statistics 0 and 1, equivalence 0 and 1  MX, pins N    464 um (test pins)
====== ======================================== ============= =======================

Macros in a row stand 20 um apart, and rows within 10 um of a macro are cut, so the gaps
in a row and the pin edges stay free of cells. Each macro is found by its master pattern
and instance name, and its pin edge (the bottom edge in its LEF) sets the orientation.

Pins
----

====== ===== ============================================ =====================
edge   pins  interfaces                                   span (um)
====== ===== ============================================ =====================
west   68    ``s_pix_*``, band A                          222.8 to 569.6
west   84    ``s_rpl_*``, band B                          770.9 to 1,115.3
east   24    ``m_lbl_*``, band A                          222.8 to 569.6
east   76    ``m_rgb_*``, band B                          770.9 to 1,115.3
north  89    ``apb_*``, ``irq``                           1,777.9 to 2,587.5
south  22    clocks, resets, ``test_mode``, ``scan_*``    2,153.4 to 2,587.5
====== ===== ============================================ =====================

Scan
----

Every flop is swapped for its scan twin before the grid is built, and after global
placement the chains are stitched by place: seven on ``clk`` of 883 or 884 flops and
one on ``pclk`` of 167, each running up the west half of its stripe and back down the
east half, so that both ends lie near the south edge. Nine first stages of
synchronizers were kept off the chain ends.

``varde_hlr_placed.png`` shows the placed design: pass 1 in band A under the line
buffer, pass 2 in band B under the ratio banks, the resolver and merge engine east of
the middle row and the APB registers east of the north row.
