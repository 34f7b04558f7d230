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
     - A shift for each channel, both operands aligned to the larger shift
       with dithered rounding before every addition.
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
     - The channel shifts (above) record every halving.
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

The 125 MHz grade
-----------------

The plan for the faster grade (``clk`` at 8.0 ns, with the outline, pins, port
budgets in ns and function of release 1.0) was reviewed in one round against release
1.0's sign-off timing. Its fixes are in the specification, sections Clock tree and
SRAM clock leads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Failing case
     - Fix
     - Test or run
   * - Serious. Lowering the register insertion takes lead from the ratio
       macros, whose chains reached only 0.42 to 0.71 ns at the tree stage.
       ``u_ratio_b0`` reads with +0.006 ns at 8.0 ns.
     - A trunk from the port buffer into the ratio band, from which their
       chains hang, and a window per macro that the leads may not leave.
     - Route 17 (release 1.0 timed at 8.0 ns): ``u_ratio_b0`` lead 0.684 ns,
       read +0.006 ns; ``u_ratio_a0`` 0.625 ns, +0.109 ns. Route 19: 1.080 ns,
       +1.116 ns and 0.937 ns, +0.622 ns. Route 27 (a candidate): 0.981 ns,
       +1.257 ns and 0.825 ns, +1.047 ns. Route 31 (release 1.1): 1.046 ns,
       +1.363 ns and 0.854 ns, +1.116 ns, each inside its window (run records
       *Route 17*, *Routes 18 to 25*, *Routes 26 to 30* and *Route 31: release 1.1*)
   * - Serious. ``u_resolver.entry_parity`` is on the ungated tree and
       launches into registers behind the resolver's gate. It drives 158 fF
       from an x1 flop, and 43 of the 47 endpoints that fail at 8.0 ns once
       the branches arrive together start there.
     - The register is split in two, each half selecting 32 bits of the
       statistics word, before the tree is balanced. Both halves then hang on
       a tree buffer 0.15 to 0.40 ns early, a branch kept early on purpose for
       their paths into the divider and the fold.
     - Route 17: the resolver's paths at -0.245 ns, 63 endpoints under
       +0.3 ns. Route 19, with the split and the balanced tree: +0.135 ns,
       2 endpoints under +0.3 ns. Route 23, mapped for delay: -0.035 ns into
       the divider with a skew term of -0.131 ns. Route 25, with both halves early:
       -0.071 ns on sign-off's timer at 2 endpoints into the divider. Route 27
       (a candidate), with repair rounds after routing that made the low half an
       x2 flop: its worst path +0.239 ns, and sign-off's setup +0.071 ns on the
       statistics fold. Route 31 (release 1.1): sign-off's worst setup path,
       +0.076 ns, from the low half into ``u_resolver.st_addr[5]``, launched at
       2.204 ns on its early buffer, with a skew term of +0.068 ns (run record
       *Route 31: release 1.1*)
   * - Minor. 307 endpoints lie under +0.51 ns, not 681.
     - Corrected in the plan.
     - Route 17
   * - Minor. The lead window sat in three scripts (0.74 to 0.90 ns at the
       tree, 0.6 ns floor after routing, 0.6 to 0.8 ns in the check), so
       ``u_eq0``, which needs at most about 0.48 ns, would be raised back.
     - One window per macro in ``flow/varde_hlr/sram_leads.tcl``, read by the
       tree step, the repair after routing and ``make check-clocks``.
     - Route 19: ``u_eq0`` lead 0.326 ns, input +0.392 ns (``make
       check-clocks``)
   * - Minor. The period also sat in ``design.json`` and the synthesis
       settings, and the test-port budget follows it.
     - One variable in ``constraints/varde_hlr_grade.sdc``; the ``func``
       test-port budget is 2.0 ns.
     - ``signoff run --only design`` on the grade's configuration

Statistics arithmetic and merge-queue depth
-------------------------------------------

Two faults of the delivered block, found on releases 1.0 and 1.1, changed the
statistics arithmetic and the delivered merge-queue depth. The change was then
reviewed in one round, by reading the specification only, with a bit-exact model of
the arithmetic run over steady colors, large regions, combs, gradients, ties, the
saturation edge and frames built against the dither. Its fixes are in the
specification, sections Statistics arithmetic, Resolution, Units and Reservations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Failing case
     - Fix
     - Test or run
   * - Serious. A 512 x 400 region with 102,144 single samples of (600, 300,
       100) gives R/B 18,045 for the sums' 12,288. Each update was rounded to
       the entry's shared exponent, always the same way for a steady color, so
       the dim reference channel drifted with the number of updates. A comb of
       64 teeth that miss the cache came out 8.9% low after the fold.
     - A shift of its own for each channel, and dithered rounding of every
       alignment and halving, in pass 1 and in the fold.
     - ``border_drift``: 12,224 and 6,124 for 12,288 and 6,144; the comb's
       G/B 25,600 for 25,600
   * - Serious. At merge-queue depth 4 the reservations held clipped rows
       without merges to 0.80 beats per cycle, and a line of merges within one
       set to 2.0 cycles per merge against the engine's 1.5.
     - The block is built at depth 8, the planned depth. Depth 6 is the
       smallest that takes both at full rate.
     - ``merge_rate`` at depths 4, 5, 6, 7, 8 and 16: 0 stalls and 749 cycles
       for the row of 499 merges at depth 8
   * - Serious. Dithered rounding bounds the error only statistically.
       Colors chosen against the fixed dither sequence make every rounding go
       up. A 512 x 400 region of 102,144 single samples (900, 900, b), each
       blue value picked from the entry's shift and that update's dither word,
       puts the blue word at 14,454,272 for an exact 9,266,269 (56% high) and
       gives R/B 13,027 for 20,317 (36% low). Natural combs reached 1.7%, and
       1.9% over 4,500 seeds.
     - None within the 64-bit entries. Any rounding to 16 significant bits can
       be steered by chosen colors, and exact sums need about 100 bits a
       label. The statement of work sets no precision for the border sums.
       The specification states the statistical bound and the worst case of
       ``n * 2^-15`` of the sum.
     - ``border_drift`` for the natural cases. The chosen frame was worked
       through the specification's arithmetic and is not in the bench.
   * - Minor. The saturation of a quotient of 2^15 or more was not stated for a
       reference of code 0 (sum 1 against 1,000: 16 quotient bits alone would
       give 16,384).
     - Stated.
     - ``statistics``, a region with a blue sum of 1
   * - Minor. Whether a sample counted for label 0 steps the dither was not
       stated, and it changes a later ratio by about one unit.
     - Stated: such a sample makes no update and does not step the dither.
     - None: one unit of a ratio is below what the 12-bit outputs resolve
   * - Minor. The wording of ``encode()`` could be read as giving the code from
       the input shift, which halves a sum such as 70,000 at shift 0.
     - Reworded.
     - None (wording)
   * - Minor. The depth paragraph called 8 the smallest depth that holds the
       rates, but no depth from 5 to 7 had been run.
     - Depths 5 to 7 run; the paragraph gives 6 as the smallest and the
       figures of depths 4 and 5.
     - ``merge_rate`` at depths 5, 6 and 7

Found clean: ``encode()`` cannot overflow (the largest fold sum, 131,070, halves to
65,535), codes 0 and 1 join without a gap and the order of all 2^20 words is the
order of their sums, sums below 2^16 stay exact, the variance bounds follow, the
saturation rule for a shift gap of 5 holds at every reference code, the shift and
code limits hold for the largest exact sum (4,020,635,520), and the depth
paragraph's figures follow from the reservation round trips.
