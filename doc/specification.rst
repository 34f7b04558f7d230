Varde-HLR specification
=======================

Varde-HLR finds the clipped highlights of every video frame of a 1080p60
surgical endoscope and rebuilds their clipped color channels from the colors
around them. It is one flat block, ``varde_hlr``, in IHP SG13G2 at 125 MHz,
with ten single-port SRAM macros. Release 1.0 of the same design ran at 117.5 MHz,
and this speed grade changes no function. The ports, stream formats, registers and
reset rules are in the interface description (*Varde-HLR interface*). This
document describes what the block computes, how it is built, and the sizes
and margins behind it.

The block works in two passes over each frame. Pass 1 takes the live frame,
labels its 8-connected clipped regions in one raster pass, records which
provisional labels belong together, and sums the colors of the unclipped
pixels around each region. Each pixel's provisional label goes to the frame
buffer. In vertical blanking the resolver merges the provisional labels and
turns the border colors of each region into two color ratios. Pass 2 takes the
same frame one frame later, replayed with its labels, and multiplies the
ratios back into the clipped channels.

Function
--------

Clipping and labels
~~~~~~~~~~~~~~~~~~~

A pixel has 10-bit red, green and blue. It is clipped when any channel is at
or above the clip level of its frame. Labels are 9 bits. Labels 1 to 511 are
provisional region labels, allocated in raster order from 1 at every frame,
and 0 means no label. A clipped pixel that needs a new label when all 511 are
in use keeps its clipped flag with label 0, is never rebuilt, and raises the
label overflow event.

Pixels are visited in raster order, pixel a (even column) before pixel b (odd
column) of each beat. The causal neighbors of a pixel are NW, N, NE (row
above) and W. A neighbor outside the frame is absent. A neighbor is
*labeled* when it is clipped and its label is not 0. A clipped pixel takes its
label from the first rule that applies:

1. N is labeled: N's label.
2. NE is labeled: NE's label. If W is labeled, NE's and W's labels are
   merged, otherwise if NW is labeled, NE's and NW's labels are merged.
3. W is labeled: W's label.
4. NW is labeled: NW's label.
5. Otherwise a new label, or 0 when none is left.

A merge of two equal labels is not requested. A clipped neighbor with label 0
gives no label and no merge, so label 0 never reaches the equivalence table.

Border samples
~~~~~~~~~~~~~~

An unclipped pixel that is 8-adjacent to a clipped pixel is a border pixel. It
counts once, for the label of its first clipped neighbor in raster order
(NW, N, NE, W, E, SW, S, SE). Pass 1 applies the rule while it streams:

* An unclipped pixel whose causal neighbors include a clipped one is counted
  now, for the first clipped one of NW, N, NE and W.
* A clipped pixel counts each of its causal neighbors that is present,
  unclipped and not counted yet, in the order NW, N, NE, W, for its own label.
* A pixel counted for label 0 is marked as counted, but its color is dropped.

The samples that one pixel contributes form one *update*: its label, the sum
of the colors (up to four pixels) and the number of pixels. When pixel a and
pixel b of a beat both make an update for the same label, the two are added
into one update. Otherwise the update of pixel a comes before that of pixel b.

Statistics arithmetic
~~~~~~~~~~~~~~~~~~~~~

A statistics entry holds a 4-bit count and a 20-bit word for each of red, green
and blue. The count adds the number of pixels of every update and saturates at
15. Allocating a label sets the whole entry to zero.

=========== ===================================================================
bits        content
=========== ===================================================================
63:60       count
59:40       red word
39:20       green word
19:0        blue word
=========== ===================================================================

A channel word is a 5-bit code ``c`` over a 15-bit fraction ``f``. It stands
for the sum ``M * 2^s``, where ``M = f`` and ``s = 0`` when ``c`` is 0, and
``M = 2^15 + f`` and ``s = c - 1`` otherwise. Every channel has its own
shift, so a dim channel keeps 16 significant bits however bright the others
are. Sums below ``2^16`` are exact, and the order of the words is the order of
their sums.

Rounding is dithered, which makes it unbiased. One 32-bit dither word ``r``
serves each addition, and the next word is ``r ^= r << 13; r ^= r >> 17;
r ^= r << 5`` (xorshift). Two helpers define every addition:

* ``align(v, k) = (v + (r mod 2^16 mod 2^k)) >> k``, the value ``v / 2^k``
  rounded up with the probability of its fraction.
* ``encode(t, s)`` turns a mantissa ``t`` below ``2^17`` at shift ``s`` into a
  word. When ``t`` is ``2^16`` or more it becomes ``(t + r[31]) >> 1`` at
  shift ``s + 1``. A result of ``2^15`` or more then has its own shift plus 1
  as the code, and a smaller one (only at shift 0) the code 0.

An update ``u`` (up to 13 bits a channel) is added to a channel ``(M, s)`` as
``encode(M + align(u, s), s)``. The resolver adds a child channel into its
root channel by aligning the one with the smaller shift to the larger shift
``S``: ``encode(M_large + align(M_small, S - s_small), S)``. The counts add and
saturate at 15 here too.

Pass 1 starts each frame's dither from ``0x6d2b79f5`` and steps it after every
update, in stream order. A sample counted for label 0 makes no update, so it
does not step the dither. The resolver starts from the same seed for each frame
and steps after every child that it folds, in ascending child order. The order
of the additions is therefore part of the function, and the reference model
follows it.

Each rounding adds an error below one unit of the channel's last place
``2^s``, which is at most ``2^-15`` of the channel's sum at that time. The
expected error of every rounding is zero, and its variance is at most
``2^s`` times the value aligned, so the errors of a channel add up as a random
walk instead of drifting one way. Over pass 1 and the fold, the standard
deviation of a channel's error is below 0.56% of its sum (``2^-7.5``),
whatever the number of updates and folds, and pass 1 alone, which is all of
it for a region of one label, gives below 0.40% (``2^-8``). This bound
treats the dither as random, so it holds for colors that do not follow the
dither sequence. A ratio combines the errors of two channels, so its standard
deviation is about 0.5% for steady border colors.

The worst case is ``n * 2^-15`` of the sum for ``n`` roundings. Colors chosen
against the dither sequence can make every rounding go up, so the error then
grows with the number of updates. For example, a 512 x 400 region of chosen
blue values puts its blue sum 56% high and its R/B ratio 36% low. Any rounding to 16 significant bits can be steered in this way, whatever
its rule, and exact sums would need about 100 bits a label against the 64 of a
statistics entry. The testbench run ``border_drift`` holds the large regions
and the comb of single-sample labels that make the error grow within 2% of the
exact sums.

The shift stays at or below 16, and the code at or below 17, because no frame
holds more than ``1920 x 2047`` samples of at most 1023.

Resolution
~~~~~~~~~~

The equivalence table links the larger root of a merge under the smaller
one, so the root of every set of merged labels is its smallest label, whatever
the order of the merges. After the last beat of frame *n* the resolver works
through labels 1 to N, the number allocated:

1. Flatten: every label's entry is set to its root. One ascending pass is
   enough, because a parent is never larger than its child.
2. Fold: every child's statistics are added into its root, in ascending
   child order.
3. Divide: every root's ratio word is computed, and every label's word (its
   root's) is written into both copies of the ratio bank.

A ratio word has a 2-bit reference channel and two 15-bit ratios in unsigned
4.11 format:

=========== =================================================================
bits        content
=========== =================================================================
31:30       reference channel: 0 none (no rebuild), 1 red, 2 green, 3 blue
29:15       first ratio: the first non-reference channel in the order red,
            green, blue, divided by the reference
14:0        second ratio: the other non-reference channel
=========== =================================================================

The reference is the channel with the smallest sum, with ties going to
green, then red, then blue. Each ratio is ``min(32767, floor(x * 2048 /
ref))``. The word is 0 when the root's count is below the minimum sample
count of the frame, or when the reference sum is 0. The ratios are taken
from the sums that the words stand for. A channel whose shift is 5 or
more above the reference's is at least 16 times the reference, so its ratio
saturates without a division. Otherwise a quotient of ``2^15`` or more, which
a reference of code 0 can give, saturates as well.

The reference is the channel least likely to clip, so a clipped green channel
is rebuilt from an unclipped red or blue one. Dividing by green alone, as
an R/G and B/G pair would, cannot rebuild green, and holding four ratios
(R/G, B/G and their inverses) does not fit a 32-bit ratio word. When the
reference is green, the two ratios are exactly R/G and B/G.

Rebuilding
~~~~~~~~~~

Pass 2 rebuilds a pixel when the frame is paired with a resolved frame whose
rebuild enable was set, the pixel's label field has the clipped flag and a
label from 1 to the frame's label count, and the label's ratio word has a
reference. With reference value ``v`` (the input reference channel) and the
frame's clip level ``T``, each non-reference channel ``x`` with ratio ``q``
becomes:

* ``x`` when ``x < T`` (not clipped), otherwise
* ``min(4095, max(x, (v * q + 1024) >> 11))``.

The reference channel passes unchanged. Every output channel is 12 bits,
and a channel that is not rebuilt is its input with two zero bits on top.
When the reference channel is itself clipped, its value is a lower bound, so
the rebuilt channels are lower bounds too and never fall below their input.

Frames
~~~~~~

The frame geometry and the other settings are taken when the first beat of a
frame is accepted, so a frame is processed with one set of settings. The
resolver and pass 2 use the settings stored with the frame. A frame has
``width / 2`` beats per line and ``height`` lines. The block follows its own
count, so a wrong ``tlast`` is reported but does not move a line. The events
and framing rules are given in the interface description.

Pass 1 runs on frame *n* with equivalence and statistics banks ``n mod 2``.
Frame *n* can start only once the resolver has finished frame *n - 2*. The
resolver writes ratio bank ``n mod 2`` only after pass 2 has finished the
replay of frame *n - 2*. Pass 1 can therefore run up to three frames ahead of
pass 2, and a replay that stops will stop pass 1 after that.

Architecture
------------

Units
~~~~~

Every unit is one module in one file, and all run on ``clk`` except the
register file.

==================== ========================================================
module               function
==================== ========================================================
``varde_hlr``        top level: ports, bank selects, macro instances
``hlr_regs``         APB4 register file on ``pclk``, interrupt
``hlr_cdc``          configuration from ``pclk`` to ``clk`` and events back,
                     both by toggle handshake
``hlr_p1_ingress``   pass-1 input register, clip detection, framing, stream
                     ready and reservations
``hlr_linebuf``      line-buffer banks, read-ahead window, write queues
``hlr_labeler``      label decision for both pixels of a beat, label
                     allocation, merge and sample forming, label output FIFO
``hlr_merge``        pending-merge queue and union-find engine
``hlr_stats``        border accumulator: update queue, write-back cache and
                     table engine
``hlr_resolver``     flatten, fold and divide, bank ownership, frame handover
``hlr_divider``      radix-2 divider of two numerators by one denominator
``hlr_p2_fill``      pass-2 ratio lookup, fill multipliers, output FIFO
``hlr_sram_512x64``, ``hlr_sram_512x32``, ``hlr_sram_512x16``
                     macro wrappers with the capture register
``hlr_clock_gate``   wrapper of ``sg13g2_slgcp_1``
``hlr_sync``         two-flop synchronizer
``hlr_reset_sync``   reset synchronizer, bypassed by ``test_mode``
==================== ========================================================

``MERGE_QUEUE_DEPTH`` (4 to 16) is the size parameter. It is 8, the planned
depth. From depth 6 up, the merge queue's reservations hold back neither the
clipped rows nor the merge rates of section Union-find (section Reservations).
Synthesis of the RTL with the flow's settings (``make depth-counts``) gives
30,640 cells without ABC buffers at depth 4, 31,252 at 8 and 32,240 at 16, so
of these depths 8 is also the one nearest the plan's 31,000. Every run of the
testbench passes at depths 4, 8 and 16.

Pass-1 pipeline
~~~~~~~~~~~~~~~

Edges are counted from the rising edge at which a beat is accepted.

====== =====================================================================
edge   stage
====== =====================================================================
0      beat in the input register; line-buffer read issued (stage 0)
1      clip flags, colors and position registered (stage 1)
2      previous-row window registered beside the labeler (stage 2)
3      labels of a and b registered; line-buffer word written (stage 3)
4      label beat in the output register, ``m_lbl_tvalid`` high
====== =====================================================================

The pass-1 latency is 4 cycles against a limit of 5. The only stall is at
``s_pix_tready``, before a beat is accepted, and no stage ever stops. A beat
that starts a frame may wait in the input register until its banks are free,
and that wait counts as contention. A tuser beat that cuts an open frame first
sends that frame's end marker to stage 1 and waits one cycle in the input
register, so its label beat leaves 5 cycles after acceptance. The marker also
waits for room in the merge and statistics queues, and that wait counts as
contention too.

The label decision of a beat depends on the label of pixel b of the beat
before, which is W of pixel a, and pixel b depends on pixel a. The whole
chain from the previous beat's registered labels through both decisions to the
stage-3 registers closes in one cycle. The counted marks of the row above that
a beat sets are carried to the next beat in the same loop.

Line buffer
~~~~~~~~~~~

The line buffer holds the row above, one 64-bit word per beat, on two
512x64 banks. Word ``x`` of a row is in bank ``x mod 2`` at address
``x >> 1``. Each pixel of a word has 32 bits:

=============== ====================================================
bits (pixel)    content
=============== ====================================================
31              clipped
30              unclipped: counted in its own row (by itself, or for
                pixel a by pixel b). Clipped: this pixel counted its
                W neighbor.
29:0            unclipped: color (R 29:20, G 19:10, B 9:0).
                Clipped: label in 8:0, other bits 0.
=============== ====================================================

A pixel of the row above counts as counted when its own bit 30 says so, or
when the pixel to its right is clipped and has its bit 30 set. The flags and
low body bits of both pixels sit in the middle of the 64-bit word, next to the
macro's address pins, and the colors on the outer bits:

=========== ====================================
word bits   content
=========== ====================================
63:43       pixel b, body bits 29:9
42:34       pixel b, body bits 8:0
33:32       pixel b, bits 31:30
31:30       pixel a, bits 31:30
29:21       pixel a, body bits 8:0
20:0        pixel a, body bits 29:9
=========== ====================================

Reads run two words ahead. With ``M = width / 2`` beats per line, beat ``x``
reads word ``x + 2`` of the row above when ``x <= M - 3``, and beats ``M - 2``
and ``M - 1`` read words 0 and 1 of the row being written, for the next row.
A read is issued when its beat leaves the input register, the macro samples
it at edge 1 and the word is captured at the macro pins at edge 2. Beat
``x`` takes word ``x + 1`` from the capture register of its bank when it
enters stage 2. With ``M`` even and one beat per cycle, reads alternate
between the banks, and the beat's own word, written at stage 3, goes to the
other bank. Gaps in the stream make reads and writes meet on one bank. The
read then wins and the write waits in a queue of two words in its bank, which
drains in any cycle its bank is not read. Acceptance stops while a queue is
full, so no write is lost. With an odd number of beats per line at full rate,
one bank needs one access more per line than there are cycles, so such a
stream runs at about 0.97 beats per cycle (33 beats per line), while even
counts never stall. A queued write always lands before the row below
reads that word, because the width is at least 64 pixels.

Positions outside the frame (the row above row 0, the word left of beat 0 and
right of beat ``M - 1``) read as unclipped and counted, so they give no label,
no merge and no sample.

Reservations
~~~~~~~~~~~~

Every accepted beat reserves one entry in the label output FIFO, one bundle
in the merge queue and one in the statistics queue. A reservation is returned
when the beat turns out to have nothing for that queue, unless the beat ends
the frame. The merge reservation is returned at stage 1, when the clip flags
show no clipped pixel in the beat, and the statistics reservation at stage 3,
once the window shows no clipped pixel among the causal neighbors either.
A beat with a clipped pixel whose bundle turns out empty (no allocation, no
merge and no end of frame) gives its merge reservation back at stage 3, and
the empty bundle is not pushed. ``s_pix_tready`` is registered and high only
when every counter has room for one more beat after the current cycle. With the
merge return at stage 1, a merge queue of 4 takes clip-free video at one beat
per cycle even while the previous frame's end bundle still waits in it. A
clipped beat holds its merge reservation for about five cycles, and a merge
bundle for about eight, until the engine takes it. A queue of 4 therefore holds
clipped rows without merges to 0.80 beats per cycle (64 stalls in a row of 256
beats) and a line of merges within one set to 2.0 cycles per merge. At depth 5
the clipped rows stream and that line takes 1.6 cycles per merge. From depth 6
up, the queue covers both round trips (the ``merge_rate`` run). The label FIFO holds 7 beats: the
pipeline, the ready round trip and one.

Union-find
~~~~~~~~~~

The merge queue holds up to ``MERGE_QUEUE_DEPTH`` bundles, one per beat:
an allocation, a merge, and the end-of-frame flag. A beat makes at most one
merge, because pixel a merges only when its NE is labeled, and that pixel is N
of pixel b, which then takes rule 1. A merge that
equals one already waiting in the queue is dropped. The engine works through
the bundles in order on the equivalence bank of their frame:

* An allocation writes the label as its own parent.
* A merge finds both roots and, when they differ, writes the smaller root as
  the parent of the larger.
* The end-of-frame flag reports the frame done once everything before it has
  been written.

The engine keeps the roots of its last four labels in registers, updated on
every link, so a repeated or chained merge needs no find read. A find read
costs two cycles, because the macro's word is captured before it is used.
A merge is compared with every waiting merge of the same frame, the bundle
that the engine is working on included.

The rates below were measured on the merge engine alone. The stream reaches
them from queue depth 6 up, within 2%. A line of 1080p60 offers 960 beats in
1,740.7 cycles, so a pattern sustains the line rate when it costs at most 1.8
cycles per beat.

=============================================== ================ ============
pattern                                         cycles           line rate
=============================================== ================ ============
one-pixel stripes, a new label linked into the  2.0 per merge,   sustained
set every other beat                            1.0 per beat
clipped checkerboard, both labels already in    1.5 per merge    sustained
one set, one of them in the last request
first row of a clipped checkerboard (a find     2.5 per merge    stalls,
read and a link per merge)                                       exact
=============================================== ================ ============

Border accumulator
~~~~~~~~~~~~~~~~~~

The statistics queue holds 8 bundles: an allocation, up to two updates and
the end-of-frame flag. The accumulator keeps four entries in a write-back
cache with least-recently-used replacement. An allocation puts a zero entry
in the cache without a read. An update that misses writes the victim back and
reads the entry from the table. An update adds into its cache entry in one
cycle, so updates of one label can follow each other every cycle. At the end
of the frame every cached entry is written back. Because every update is
applied to the full entry, the result does not depend on the cache. A miss
costs two cycles, the least that one port allows for a write-back and a read,
so a line in which most beats update a label that is not cached stalls.

Resolver and divider
~~~~~~~~~~~~~~~~~~~~

The resolver starts on frame *n* when pass 1 has ended it, the merge engine
and the accumulator have both reported it done, and pass 2 has released ratio
bank ``n mod 2``. It then owns the equivalence, statistics and ratio banks of
that parity. The divider divides the mantissas of the two non-reference
channels, shifted left by their shift less the reference's (at most 4), by the
reference mantissa together, one quotient bit of each per cycle, in 16 steps, and a new
division can start 17 cycles after the last. Flatten and fold run together
in one ascending pass, which gives the same result as two, because a child's
root is always a smaller label that has already been flattened. The last
root's statistics are kept in a register, so a root or a child of that root
costs 3 cycles. The divide pass fetches the next label while the divider runs.
511 labels that are all roots resolve in 10,226 cycles (the ``labels511``
run). The budget is
20,000 cycles for 511 labels, under 12 line periods of 1080p60 (one line is
1,740.7 cycles), against 45 lines of vertical blanking. When it is done the
resolver stores the frame's clip level, geometry, label count and rebuild
enable with the ratio bank, marks the bank ready for pass 2, and frees the
equivalence and statistics banks for frame *n + 2*.

Pass-2 pipeline
~~~~~~~~~~~~~~~

A replay beat carries two pixels of 30-bit color, each with its 10-bit label
field. Pixel a reads copy a and pixel b reads copy b of the frame's ratio bank.

====== =====================================================================
edge   stage
====== =====================================================================
0      beat in the input register, which drives the ratio addresses
1      ratio macros sample the addresses
2      ratio words captured at the macro pins
3      reference value, ratios and clip tests registered beside the
       multipliers
4, 5   products of the reference and each ratio
6      rounded, saturated and selected channels
7      rebuilt beat in the output register, ``m_rgb_tvalid`` high
====== =====================================================================

The pass-2 latency is 7 cycles against a limit of 8. Like pass 1, pass 2
stalls only at ``s_rpl_tready`` and ends in a FIFO of 10 beats, the pipeline
and the ready round trip and one. The first beat of a paired frame waits in
the input register until the frame's ratio bank is ready, and that wait
counts as contention.

After a core reset, a replayed frame that starts before pass-1 frame 0 has
ended (a replay tuser accepted at the same edge as that last beat counts as
before it) belongs to the time before the reset, so it passes through unrebuilt.
The first replayed frame that starts after that is the replay of pass-1
frame 0, and pairing goes on from there in order. A paired frame is finished
when its last beat (by its stored geometry) has read its ratios, or when the
next frame starts, and its ratio bank is then released.

Memories
~~~~~~~~

All ten macros are ``RM_IHPSG13_1P_*_c2_bm_bist``, 191.34 um high, with every
pin on one long edge. The BIST inputs are tied off, ``A_DLY`` is tied high and
the bit masks are all ones. The two-port 1024x32 shape that the current memory
release withdraws is never used, and the build fails on any reference to it.

=============== ==================== ============ ===========================
table           macros               width        use
=============== ==================== ============ ===========================
line buffer     2 x 512x64           784.48 um    by beat parity, 480 words
                                                  used in each
equivalence     2 x 512x16           236.8 um     one bank per frame parity
statistics      2 x 512x64           784.48 um    one bank per frame parity
ratios          4 x 512x32           416.64 um    two banks of two copies
=============== ==================== ============ ===========================

An equivalence word holds the parent in bits 8:0. A statistics word is laid
out as section Statistics arithmetic gives.

Every macro output is captured by a register in the wrapper, with no logic
before it other than the register's load enable. The slow-corner clock to
output is 6.45 to 6.48 ns, which leaves about 0.6 ns of the 8.0 ns period
after OCV, uncertainty and the capture setup, before the clock lead is added.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

========= ========= ====================== ===================================
clock     port      period                 domain
========= ========= ====================== ===================================
``clk``   ``clk``   8.0 ns (125 MHz)       pass 1, resolver, pass 2, macros
``pclk``  ``pclk``  20 ns (50 MHz)         APB register file
========= ========= ====================== ===================================

The two clocks are asynchronous. In mode ``shift`` both run at 40 ns,
``scan_en`` and ``test_mode`` are high, and the chains shift. In mode
``func`` both are low. ``rst_n`` resets the core domain and ``presetn`` the
APB domain, each through its own synchronizer, which ``test_mode`` bypasses.

Clock gates on their own activity enables sit in front of the pass-2
datapath, the pass-2 output data register, the resolver and divider, the
accumulator's cache and the register file. The output data gate opens whenever
the output register can take a beat, so ``m_rgb_tready`` reaches one gate
enable instead of the load enables of 72 registers. ``scan_en`` forces every gate open. There are eight scan chains:
``scan_in[6:0]`` and ``scan_out[6:0]`` on ``clk``, ``scan_in[7]`` and
``scan_out[7]`` on ``pclk``. No chain ends on a synchronizer's first stage.

The grade's period is set once, in ``constraints/varde_hlr_grade.sdc``. The
constraints of both modes, the bounds on the crossings and resets, the synthesis
clock and the clock entry of ``design.json`` (``make design-json``) all take it
from there.

Clock tree
~~~~~~~~~~

The register trees start as the tree builder's H-trees with leaf clusters of 8,
the kit's fanout limit, and every clock gate's registers get a subtree of their own
below the gate. The ``clk`` pin is on the south edge at x = 2,204 um, east of the
south row. The flow then shapes the ``clk`` tree in this order, on placement
estimates:

1. A load whose wire would have to go round the middle row moves to a buffer of its
   own tree on its side of the row that arrives within 60 ps of its driver.
2. A register over 200 um from its buffer moves to a leaf buffer of its own tree
   within 150 um that arrives within 80 ps of that tree's median leaf. Only where
   none has a free output does it get a buffer beside it.
3. A net with more than 8 loads is split among buffers of its own.
4. The branches are balanced against the median register arrival. A clock gate
   whose registers arrive over 150 ps late takes its clock one level higher. A
   leaf buffer whose registers arrive over 80 ps late takes its input from a tree
   buffer within 250 um that arrives early enough, and one whose registers arrive
   over 80 ps early gets a buffer stage in front of it. Five passes settle it.
   Only ``sg13g2_buf_8`` and ``sg13g2_buf_16`` take moved leaves.
5. The read select registers of the statistics engine (``u_stats.read_select``
   and ``u_stats.read_select_code``) hang on a tree buffer within 400 um that
   arrives 0.15 to 0.40 ns ahead of their own leaf. This branch is kept early on
   purpose: these registers launch the accumulator's update paths through the
   alignment shift and the adders into ``u_stats.held`` and ``u_stats.cache_entry``,
   the longest of the block, and only the stage control feeds them. The resolver's
   entry selects (``u_resolver.entry_parity_low`` and ``_high``) and the read data
   registers of ``u_st0`` (``u_st0.rdata``) are taken early the same way: the first
   launch into the divider behind the resolver's gate, the second into the
   statistics fold, and only short paths and the macro's read feed them. Where no
   buffer within 400 um arrives early enough, the register keeps its leaf.
6. A trunk of ``sg13g2_buf_16`` stages, up to 300 um apart, carries the clock from
   the port buffer north through the open east end of the middle row and west along
   band B under the ratio macros. Those macros sit 2.6 to 3.0 mm from the ``clk``
   pin, and the tree's own nets in their band arrive too late for the lead that
   their reads need.
7. The ten SRAM clock pins, kept off the tree while it was built, each hang on a
   chain of buffers from a tree or trunk buffer in their own band, whose source
   and length are set for the macro's lead.

The aim is a ``clk`` skew under 0.30 ns at the slow corner over the registers, and
``make check-clocks`` measures it. Global routing estimates the tree's leaves about
0.45 ns later and the chains about 25% faster than extraction finds them, so the
leads are set again on the extracted wires after detailed routing: a lead over its
window gets a delay cell in front of the clock pin, and a lead under it gets
stronger chain buffers or an earlier source (run record *Routes 5 and 6 and the
repair on extracted wires*). The macros' input hold (about 1.0 ns at the slow
corner and 0.4 ns at the fast one) is not fully covered by the leads, which shrink
by about half at the fast corner, so hold delay cells on macro inputs are in the
cell budget. On release 1.2 hold repair put two there, on data inputs of
``u_st1`` (run record *Route 32: release 1.2*).

SRAM clock leads
~~~~~~~~~~~~~~~~

Each SRAM clock pin leads the mean ``clk`` register arrival by a window of its own.
A lead moves the macro's clock edge earlier, so its reads gain the lead and every
path into the macro loses it. The window is therefore derived from each macro's
read slack (``A_DOUT`` to the wrapper's register) and input slack (logic to
``A_ADDR``, ``A_DIN``, ``A_WEN``, ``A_REN`` and ``A_MEN``), both at the slow
corner and 8.0 ns, on the layout of release 1.0 (run record *Route 17*): the least
lead leaves the read 50 ps, the greatest leaves the inputs 50 ps. No window goes
below 0.25 ns, where the macros' input hold at the slow corner would take more hold
cells, or above 1.20 ns, where no slack bounds the lead and the chains would only
grow longer. ``flow/varde_hlr/sram_leads.tcl`` holds the windows, which the tree
step aims at (its middle, 17% higher on placement estimates), the repair after
routing holds, and ``make check-clocks`` checks on extracted wires.

================================ ======= ======= ======= ================
macro                            lead    read    input   window, slow
================================ ======= ======= ======= ================
``u_eq0``                        0.712   +0.650  -0.237  0.25 to 0.42
``u_eq1``                        0.754   +0.981  +0.317  0.25 to 1.02
``u_linebuf.u_bank_even``        0.704   +0.568  +2.355  0.25 to 1.20
``u_linebuf.u_bank_odd``         0.749   +0.498  +1.416  0.30 to 1.20
``u_st0``                        0.699   +0.249  +0.114  0.50 to 0.76
``u_st1``                        0.693   +0.802  +0.220  0.25 to 0.86
``u_ratio_a0``                   0.625   +0.109  +1.226  0.57 to 1.20
``u_ratio_a1``                   0.714   +0.736  +2.363  0.25 to 1.20
``u_ratio_b0``                   0.684   +0.006  +1.274  0.73 to 1.20
``u_ratio_b1``                   0.653   +0.827  +0.613  0.25 to 1.20
================================ ======= ======= ======= ================

Leads and slacks are in ns. The window is the lead less the read slack plus 0.05 to
the lead plus the input slack less 0.05, within 0.25 to 1.20. At the fast corner the
lead is about 0.45 times the slow one. Setup there has over 4.7 ns to spare, and a
macro's read hold (the read of one edge against the capture at the same edge) over
1.8 ns, so every macro's fast window is 0.10 to 1.50 ns: hold repair covers the macro
inputs above 0.10 ns, and 1.50 ns leaves the read hold 0.3 ns.

The block is one flat level, so its flat timing is its own timing and no
separate flat analysis across levels is needed.

Timing is repaired at every stage against the corners that sign-off extracts: the
kit's nominal capacitance times 1.12 at the slow corner and 0.88 at the fast one.
Setup repair leaves runs of ``sg13g2_buf_1`` in series on some paths, each driving
only the next and all within 20 um, which added up to 2.7 ns of pure delay on the
accumulator's update paths. After the setup repairs of placement and of the tree
stage the flow takes out each run of three or more, keeps its last buffer, and
repairs hold again. It leaves those of global routing and of the repair after
detailed routing in place, because taking them out of the routed design crashed the
detailed router, and repairing without the buffer move there cost the resolver's
entry select 0.25 ns. The
last repair works on the extracted layout after detailed routing, since global-route
estimates of setup were 0.13 ns pessimistic and of the SRAM input slews up to 37%
optimistic on route 5. Its first pass repairs to 0.05 ns of setup and 0.04 ns of hold at
the flow's own extraction, which read hold 12 ps higher than sign-off did. Routing the
touched nets again moves their neighbours, so the repair then extracts again and, in
up to three rounds, repairs setup under +0.02 ns and hold under +0.005 ns with the same
margins, and routes the changed cells' nets again. On route 26 the first pass read
+0.069 ns before routing and -0.071 ns after it, and the rounds ended at +0.071 ns,
which sign-off read too. A larger margin in the rounds did not converge (route 29).

Floorplan
~~~~~~~~~

The RTL was frozen at commit 7522941, with the merge queue 4 entries deep. The outline
was fixed from that netlist, and the floorplan stage no longer derives it. The cell area at placement is the
synthesized cell area without the buffers that ABC inserts, plus the growth of every
flop into its scan twin, plus 5% for port, tie and repair buffers. With the ten macros,
the core is the 2:1 rectangle that this area fills to 52%, rounded up to the site and
row grid.

The table counts the frozen netlist (35,239 cells without ABC buffers, against the
36,189 of the first synthesis at the same depth).

=========================================== ==========================
synthesized cells                           46,021, 653,106 um2
ABC buffers, removed                        10,782, 88,102 um2
scan twins of 6,223 flops                   +90,328 um2
placement allowance                         5%
cells at placement                          688,099 um2
macros                                      1,009,908 um2
core at 52% and 2:1                         3.266 mm2
core on the grid (5,325 sites, 339 rows)    2,556.00 x 1,281.42 um
die                                         2,668.32 x 1,334.34 um, 3.560 mm2
=========================================== ==========================

The 125 MHz grade maps its logic for delay instead of area, because the area mapping
made ripple chains of the accumulator's adders. Its netlist has 29,619 cells without
ABC buffers and 584,681 um2 of them (3% more area, 16% fewer cells), and fills the
same outline to 52.5% at placement.

The die adds 26.46 um (seven rows) north and south for the supply ring and 56.16 um
east and west, so that the die is 2:1 as well (1.9997). The floorplan stage checks that
each netlist's estimate stays within two points of 52% and stops otherwise. The clock
tree and timing repair are expected to add about 18% of cell area, which brings the
core to about 56%.

The macros stand in three rows, with every pin facing the logic that uses it::

    north edge: APB pins
    +---------------------------------------------------------------------+
    | [ratio A0][ratio B0][ratio A1][ratio B1]          APB registers     |  pins face south
    | s_rpl >  band B: pass 2, lookup, multipliers ....................> m_rgb
    | [ line buffer even ][ line buffer odd ]    resolver, merge engine   |  pins face south
    | s_pix >  band A: ingress, labeler under the line buffer .........> m_lbl
    | [ statistics 0 ][ statistics 1 ] [equiv 0][equiv 1]   test pins     |  pins face north
    +---------------------------------------------------------------------+
    south edge: clk, rst_n, pclk, presetn, test and scan pins

The north and south rows lie on the core edges, and the middle row splits the
height that is left, so the two logic bands are about 355 um high. Band A
holds the three read-modify-write loops of pass 1 between the line buffer,
whose pins face down into it, and the statistics and equivalence macros,
whose pins face up into it. Band B holds pass 2 under the ratio banks. The
middle row starts at the west edge and leaves about 975 um at the east for the
resolver and the merge engine, which also carries the connections between the
bands. Macros in a row stand 20 um apart, and no cell is placed within 10 um
of a macro. The stream pins sit at the height of their band, inputs on the
west edge and outputs on the east edge. The APB pins are on the north edge east
of the north row, and the clock, reset and test pins on the south edge east of
the south row. Each interface's pins lie in its span of the edge. Release 1.0's pin
placer ordered them in the span by its placement. Later builds place every signal pin
at release 1.0's place, from ``flow/varde_hlr/pins_release.tcl`` (``make pin-table``
writes it from release 1.0's abstract), so that the speed grade drops into the same
chip floorplan, and the flow fails when a pin is off that table.

The power grid has Metal1 rails, Metal5 straps across the standard-cell area,
a Metal5 grid across each macro that lands on its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``), TopMetal1 straps north to south and
TopMetal2 straps east to west, which are the block's supply pins. The ring is
5 um wide with 5 um between its lines, and no two TopMetal2 lines of which one
is wider than 5 um run closer than 5 um over more than 50 um (the kit's TM2.bR,
checked by ``scripts/check_tm2_spacing.tcl``). Signals use Metal1 to Metal5.

The block is delivered as a hard macro, so a long net of the chip can end at any
input pin. Every gate that an input pin drives has an ``sg13g2_antennanp`` beside
it, placed before global routing and moved to a new first gate when a later repair
puts one ahead of it, and the abstract gives each pin's gate and diffusion area.

The router's antenna check and the kit's deck count a driver's diffusion once any
metal joins it to the gate. After routing, the flow therefore reads the GDS with the
kit's deck changed to count that diffusion at each layer only where the metals up to
the layer join it. Its last stage (``make eco``) puts a diode beside each gate that
this reading flags and routes that net again, and sign-off reads the result.

Timing margins
~~~~~~~~~~~~~~

A macro read is launched at one clock edge and captured at the next, in the
register of its wrapper. At the slow corner the macro's clock to output is
6.45 to 6.48 ns, and 5% of late derate makes it about 6.8 ns. The 8.0 ns
period less 0.25 ns of uncertainty and about 0.3 ns of capture setup leaves
about 0.6 ns for the wire to the register, before the SRAM clock lead is added.
The lead moves the launch earlier, so the read path gains it, while every path
into the macro loses it, which is why each macro has a window of its own.

A stream port's budget counts from the mean clock arrival at the registers. A
3.8 ns input budget leaves about 4.2 ns inside the block for the input
buffer, the wire from the west edge and the register's setup, and the 3.4 ns
label output leaves about 4.6 ns for the output register's clock to output
and the wire to the east edge.

Budgets
-------

=========================== ====================================== =============
item                        plan                                   limit
=========================== ====================================== =============
pass-1 latency              4 cycles                               5
pass-2 latency              7 cycles                               8
spare cycles at 1080p60     37% (0.632 beats per cycle in video)   stalls fit
resolver                    20,000 cycles at 511 labels            blanking
SRAM read path              6.8 ns with OCV, 0.6 ns left           7.75 ns
placed cells                31,000, about 550 of them hold cells   4 to 16 deep
utilization                 52% at placement                       fixed at
                                                                   RTL freeze
IR drop                     27 mV per rail at the slow corner      2.5%
=========================== ====================================== =============

At 1080p60 a line of 1,920 pixels is 960 beats in 1,740.7 cycles of
117.5 MHz, so 0.552 beats per cycle on average and 0.632 within a line's
active part leave 37% of the cycles for stalls. The cycle figures of this document
are at 117.5 MHz, the testbench's clock. At 125 MHz a line has 1,851.9 cycles, so
each of them holds with 6% more room.
