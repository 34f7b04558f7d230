First synthesis of the RTL
==========================

The first complete RTL (all sixteen units) was synthesized with ``make synth`` at the
default merge queue depth of 8, and again at 4 and 16 with ``make depth-counts``.
Yosys reads the RTL with slang, maps at the slow corner with the area script of ABC
(``ABC_AREA = 1``) and keeps the register names. The ABC buffers are counted apart,
because the floorplan step removes them (``REMOVE_ABC_BUFFERS = 1``).

Cell counts
-----------

=============== ========= ================ ========= ======== ============= ==========
depth           cells     without buffers  buffers   flops    area (um2)    without
                                                                            buffers
=============== ========= ================ ========= ======== ============= ==========
4               47,157    36,189           10,968    6,266    663,700       574,316
8 (first run)   48,960    37,653           11,307    6,426    685,065       593,708
8 (later)       49,239    37,746           11,493    6,478    688,387       596,107
16              52,572    40,360           12,212    6,889    734,420       637,426
=============== ========= ================ ========= ======== ============= ==========

Each step of four queue entries costs about 650 cells without buffers and 100 flops
between 4 and 8, and about the same again per four entries up to 16. Four clock gates
and ten macros are in every netlist.

Even at depth 4 the logic is about 36,200 cells before scan and placement, so no depth
reaches the planned 31,000 placed cells. Placement adds about 6,400 tie cells on top,
one for the reset pin of every flop without a reset (every flop of the kit has one),
and a few thousand repair buffers: the first placement at depth 8 held 49,978
instances, of which 6,350 ``sg13g2_tiehi``, 989 ``sg13g2_tielo`` and 5,187 buffers.

Area
----

The area without buffers, 0.59 mm2 at depth 8, matches the plan. The scan twins add
93,300 um2 (6,426 flops from 49.0 to 63.5 um2), so the core comes out at about
2,580 x 1,290 um rather than the planned 2,480 x 1,240 um (see the floorplan run).
