Varde-HLR design review
=======================

The plan was reviewed against the statement of work by reading it through
concrete cases, and a second reading added four more. Every case below held
for the plan. The fix is in the specification, and the last column names the
testbench run (``+test=NAME``) or the flow run that covers it.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Failing case
     - Fix
     - Test or run
   * - With labels 1 to 511 in use, a clipped pixel keeps label 0. A pixel
       below it with W in region 7 requests merge(0, 7), and the never
       written entry 0 joins region 7 to whatever it holds.
     - A clipped neighbor with label 0 gives no label, no merge and no
       sample.
     - ``labels511``
   * - Folding a child into a root near full scale overflows the sums, and
       halving only the root weights the child double (R/G 1.33 came out
       0.17).
     - Shared exponent per entry, both operands aligned to the larger
       exponent with rounding before every addition.
     - ``statistics``
   * - On a 3x3 blob 16 border pixels gave 26 samples (R/G 1.89 for 2.00),
       and a pixel between two dots never counted for the first.
     - Each border pixel counts once, for its first clipped neighbor in
       raster order, with a counted mark in the line buffer.
     - ``border``
   * - With requests formed at stage 3 and a registered ready, a merge queue
       of 4 admits about 0.45 beats per cycle, so a 960-beat line needs over
       1,920 cycles against 1,740.7.
     - One reservation per beat in each queue, returned at stage 3 when
       unused.
     - ``backtoback`` at depths 4, 8 and 16
   * - A label FIFO of 4 or 5 beats loses labels when ``m_lbl_tready`` falls,
       because six or seven beats are still in flight.
     - Output FIFOs of 7 and 10 beats, with every beat in flight counted.
     - ``backpressure``
   * - One-pixel stripes every 4 columns give 479 chained merges per row at 4
       accesses each, and an 800-pixel clipped checkerboard 400 merges per
       row, against 1,740.7 cycles.
     - The engine keeps the roots of its last four labels, updated on every
       link. The specification states the sustained rate, and the worst
       patterns may stall but stay exact.
     - ``merges`` (stall share reported)
   * - A core reset in mid-frame 10 with replay 9 half done leaves pass 2
       waiting at replayed frame 0 while the frame buffer holds back pass 1,
       a deadlock.
     - After a core reset, replayed frames that start before pass-1 frame 0
       has ended pass through, and pairing starts at the next one.
     - ``reset_core``
   * - One label with 1,049 samples of G=1000, R=500 overflows and is
       halved without a record of it, then 524 samples of G=1000, R=1000 are
       added at full weight. The ratio comes out 0.75 for a true 0.667.
     - The shared exponent (above) records every halving.
     - ``statistics``
   * - After two settings transfers the request and acknowledge toggles both
       read 0, so a core reset alone leaves the core on its defaults while
       APB reads the programmed settings.
     - After ``rst_n`` the core asks for a fresh snapshot and its streams
       stay not ready until it arrives. After ``presetn`` the reset values
       are sent.
     - ``reset_core``, ``reset_apb``
   * - A label allocated in the last rows gets no border sample, so its
       entry is never written and the resolver uses the sums of frame n - 2.
     - Every allocation writes a zero entry, in the cache without a read.
     - ``statistics``
   * - With green the only reference, a pixel with green at 1023 and red
       and blue unclipped leaves unchanged, so highlights in which green
       clips first are never rebuilt.
     - Ratios against the channel with the smallest border sum, which is
       green's R/G and B/G when green is smallest.
     - ``border``

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Failing case
     - Fix
     - Test or run
   * - Registering the ratio address at edge 1 leaves the macro's 6.45 ns
       access no room, and the pass-2 latency becomes 8.
     - The input register drives the ratio addresses.
     - Placed timing of that path; ``workload`` (``p2_latency_max``)
   * - The SRAM clock lead does not cover the macros' input hold at the fast
       corner.
     - A lead of 0.6 to 0.8 ns at the slow corner and about 550 hold cells
       budgeted.
     - Hold at both corners after the clock tree: sign-off ``slack`` on
       route 16, +0.162 ns slow and +0.041 ns fast, and the leads measured
       at 0.625 to 0.754 ns (run record *Routes 15 and 16*)
   * - 511 roots need 16,352 cycles of division alone, over a budget of
       10,000.
     - A budget of 20,000 cycles, with both ratios of a root divided together.
     - ``labels511`` (``resolve_cycles``)
   * - The IR budget used 1.2 V at the typical corner.
     - 27 mV at the slow corner.
     - Sign-off ``ir`` on route 16: 1.44 mV on VDD, 1.27 mV on VSS
