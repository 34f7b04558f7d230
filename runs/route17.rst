Route 17: release 1.0 with longer time-outs, and its timing at 8.0 ns
=====================================================================

A clean rebuild of commit 044328f on another machine failed sign-off: the kit's
latch-up rules (LU.c and LU.c1), one of DRC's parts, run flat on one thread and had
not finished after the 180 minutes that sign-off allows them. The flow, the views and
every other check came out as route 16's. Route 16's whole DRC had taken 10,163 s, so
its latch-up part had used about 169 of its 180 minutes, and the release passed only
on a machine at least as fast.

Commit 35f968d sets ``patience = 3`` in the configuration, which triples every tool's
time-out, and changes no flow input. Commit 08efcf3 adds the locked limits of the
125 MHz grade, which nothing reads yet, so that the lock check passes beside the
current lock. Route 17 is ``make signoff NUM_CORES=8`` in a fresh clone of commit
08efcf3, beside the locked limits, with ``build/`` an empty folder.

Sign-off
--------

The sign-off run printed every check as passed and ended::

    PASS  lvs          12 of 12 items passed, 832 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 9904 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

DRC ran the kit's extra rules and found no marker. Its parts started at 12:35 UTC. The
others ended by 14:03, and the latch-up part (``extra4``) ended at 15:11 after
9,372.7 s, about 156 minutes, while flow runs of the grade shared the machine. That is
under the old 180-minute time-out but not by much, and well under the 540 minutes of
``patience = 3``. ``make signoff`` then ended with ``10 passed, 0 failed``.

The flow and the views came out as route 16's: setup +0.185 ns, hold +0.041 ns,
50.007 mW, the same wire length (2.93 m) and the record check passed against
``runs/signoff.csv``, whose figures are route 14's.

Timing at 8.0 ns
----------------

Route 17's database, with the flow's slow and fast extraction from ``make views`` and
the grade's constraints (``clk`` at 8.0 ns), is where the grade starts. Its
endpoints under +0.3 ns at the slow corner, grouped by the units of their start and end
points:

=================================== =========== ===========
start and end                       under +0.3  worst (ns)
=================================== =========== ===========
``u_stats`` to ``u_stats``          284         -0.325
``u_resolver`` to ``u_resolver``    63          -0.245
``u_merge`` to ``u_eq0`` (inputs)   3           -0.237
``s_rpl_tvalid`` to ``u_p2_fill``   27          -0.226 (*)
``u_st0`` to ``u_stats``            4           -0.193
``u_merge`` to ``u_merge``          15          -0.028
``u_ratio_b0`` read                 2           +0.006
=================================== =========== ===========

(*) The table's figures come from the flow's timer with the flow's extraction.
Sign-off's timer read this port path at -0.072 ns (+0.438 ns at 8.51 ns), and the
difference was not traced.

The worst path runs from ``u_stats.held[54]`` to ``u_stats.held[17]`` through 43
levels. Its launch register sits over 200 um from its leaf and had a buffer of its
own (2.806 ns), while the capture arrives at 2.617 ns, a skew term of -0.19 ns. The
resolver's paths start at ``entry_parity``, an x1 flop that drives 158 fF on the
ungated tree and launches into registers behind the resolver's gate.

``make check-clocks`` on the same database, with the grade's per-macro windows, gave
the leads and the slack that the specification's windows are derived from (section
SRAM clock leads). ``u_eq0`` fails its window at 0.712 ns, and ``u_ratio_a0`` and
``u_ratio_b0`` lie under theirs at 0.625 and 0.684 ns. The ``clk`` registers by
branch, slow corner, late derate:

=================================== ======= ======= ======= =======
branch                              leaves  min ns  mean ns max ns
=================================== ======= ======= ======= =======
register tree (ungated)             4,558   2.229   2.450   2.632
``u_resolver.u_clock_gate``         548     2.407   2.545   2.855
``u_p2_fill.u_clock_gate``          532     2.503   2.526   2.674
``u_p2_fill.u_head_gate``           72      2.627   2.634   2.638
``u_stats.u_cache_gate``            346     2.575   2.623   2.819
=================================== ======= ======= ======= =======

The gated branches arrive about 0.1 ns after the ungated tree on average, and the
ends of the spread (0.626 ns) are single leaves: the earliest near the root in the
east, the latest far sinks on buffers of their own.
