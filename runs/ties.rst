Shared tie cells
================

Every flop of the kit has a reset pin, so each datapath register without a reset has
that pin tied high. The flow's tie repair gives every tied pin a tie cell of its own,
and after placement run 6 the design held 6,404 ``sg13g2_tiehi`` and 989
``sg13g2_tielo`` cells: 15% of the placed cells and 7% of the cell area (7.26 um2
each). ``repair_tie_fanout -max_fanout 8`` changed nothing (still 6,268 and 997).

After global placement, ``flow/lib/ties.tcl`` now merges ties that lie in the same
40 um square, up to eight pins a tie (the library's fanout limit). Ties that drive a
port are left alone. Both runs below are on the same RTL, with the same flow otherwise:

========================= ================ ================
item                      one tie a pin    shared ties
========================= ================ ================
tie cells                 7,265            1,511
placed instances          49,530           43,696
utilization at placement  54.0%            52.9%
setup WNS, slow corner    -0.755 ns        -0.674 ns
setup TNS, slow corner    -41.1 ns         -47.8 ns
========================= ================ ================

The slack moved within the spread of the repair, and the failing paths are the same
in both (the resolver's ``parity`` to ``rt_wdata``, below). Sharing stays: it removes
5,754 cells that count against the planned 31,000.
