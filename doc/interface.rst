Varde-HLR interface
===================

This is what an integrator sees of Varde-HLR at its ports and registers. The
function behind it is in the specification (*Varde-HLR specification*).

Ports
-----

Every stream port is in the ``clk`` domain, and the APB port and ``irq`` are
in the ``pclk`` domain. Every output is driven from a register. The timing
budgets hold for every port of an interface in both directions, counted from
the mean clock arrival at the block's registers, with a ``sg13g2_buf_4``
driving each input and 10 fF on each output. The test ports (``scan_*``,
``scan_en`` and ``test_mode``) have a quarter of their clock's period in
either mode: 2.0 ns on ``clk`` and 5 ns on ``pclk`` in ``func``, and 10 ns in
``shift``, where the other ports keep their ``func`` budgets.

================== ===== ===== ========================================= ======
port               dir   bits  function                                  budget
================== ===== ===== ========================================= ======
``clk``            in    1     core clock, 125 MHz
``rst_n``          in    1     core reset, active low, asynchronous
``pclk``           in    1     APB clock, 50 MHz, asynchronous to clk
``presetn``        in    1     APB reset, active low, asynchronous
``test_mode``      in    1     bypasses both reset synchronizers
``scan_en``        in    1     scan shift enable, opens every clock gate
``scan_in``        in    8     chain inputs, 6:0 on clk, 7 on pclk
``scan_out``       out   8     chain outputs, 6:0 on clk, 7 on pclk
``s_pix_tdata``    in    64    front-end pixels, two per beat            3.8 ns
``s_pix_tvalid``   in    1                                               3.8 ns
``s_pix_tready``   out   1                                               3.8 ns
``s_pix_tlast``    in    1     last beat of a line                       3.8 ns
``s_pix_tuser``    in    1     first beat of a frame                     3.8 ns
``s_rpl_tdata``    in    80    replayed pixels with their labels         4.3 ns
``s_rpl_tvalid``   in    1                                               4.3 ns
``s_rpl_tready``   out   1                                               4.3 ns
``s_rpl_tlast``    in    1     last beat of a line                       4.3 ns
``s_rpl_tuser``    in    1     first beat of a frame                     4.3 ns
``m_lbl_tdata``    out   20    labels to the frame-buffer writer         3.4 ns
``m_lbl_tvalid``   out   1                                               3.4 ns
``m_lbl_tready``   in    1                                               3.4 ns
``m_lbl_tlast``    out   1     copy of the input beat's ``tlast``        3.4 ns
``m_lbl_tuser``    out   1     copy of the input beat's ``tuser``        3.4 ns
``m_rgb_tdata``    out   72    rebuilt pixels, 12 bits per channel       3.8 ns
``m_rgb_tvalid``   out   1                                               3.8 ns
``m_rgb_tready``   in    1                                               3.8 ns
``m_rgb_tlast``    out   1     copy of the replay beat's ``tlast``       3.8 ns
``m_rgb_tuser``    out   1     copy of the replay beat's ``tuser``       3.8 ns
``apb_addr``       in    12    byte address                              8 ns
``apb_sel``        in    1                                               8 ns
``apb_enable``     in    1                                               8 ns
``apb_write``      in    1                                               8 ns
``apb_wdata``      in    32                                              8 ns
``apb_strb``       in    4     byte strobes                              8 ns
``apb_prot``       in    3     ignored                                   8 ns
``apb_ready``      out   1                                               8 ns
``apb_rdata``      out   32                                              8 ns
``apb_slverr``     out   1                                               8 ns
``irq``            out   1     interrupt, active high, level             8 ns
================== ===== ===== ========================================= ======

Stream formats
--------------

All four streams are AXI4-Stream. A beat moves when ``tvalid`` and ``tready``
are both high at a rising edge of ``clk``. The block never drops
``tvalid`` before its beat has moved, and it never waits for ``tready`` before
asserting ``tvalid``. A pixel color is 30 bits: red in 29:20, green in 19:10
and blue in 9:0. A label field is 10 bits: the clipped flag in bit 9 and the
label in 8:0.

========== ============== =============================================
stream     bits           content
========== ============== =============================================
``s_pix``  29:0           pixel a (even column), color
           31:30          ignored
           61:32          pixel b (odd column), color
           63:62          ignored
``m_lbl``  9:0            pixel a, label field
           19:10          pixel b, label field
``s_rpl``  29:0           pixel a, color
           39:30          pixel a, label field
           69:40          pixel b, color
           79:70          pixel b, label field
``m_rgb``  35:0           pixel a: red 35:24, green 23:12, blue 11:0
           71:36          pixel b, same order
========== ============== =============================================

Every pixel beat accepted within a frame gives exactly one label beat, and
every replay beat gives exactly one output beat, in order. Without
backpressure a label beat leaves 4 cycles after its pixel beat is accepted,
and an output beat 7 cycles after its replay beat. A beat that starts a frame
may wait longer for the frame's banks (pass 1) or ratios (pass 2). A tuser
beat that cuts an open frame leaves one cycle later, and later still while the
merge or statistics queue is full.

Framing
~~~~~~~

Pass 1 takes the frame geometry when it accepts a beat with ``tuser`` high.
A frame ends with its last beat, line ``height - 1``, beat ``width / 2 - 1``.

================================================ ============================
case                                             outcome
================================================ ============================
``tuser`` while no frame is open                 the frame starts
``tuser`` before the open frame's last beat      the open frame ends there,
                                                 the new one starts, and
                                                 ``P1_FRAME_ERROR`` is raised
beat without ``tuser`` while no frame is open    accepted and dropped (no
                                                 label beat),
                                                 ``P1_FRAME_ERROR``
``tlast`` not on beat ``width / 2 - 1`` of a      ``P1_LINE_ERROR``; the line
line, or missing there                           still follows the count.
                                                 Only beats of an open frame
                                                 are checked, so a dropped
                                                 beat or a line cut short by
                                                 ``tuser`` raises none.
================================================ ============================

Pass 2 takes the geometry of the frame that it pairs a replayed frame with.
A replay beat that comes after its frame's last beat and before the next
``tuser``, or a ``tuser`` that comes before the last beat, raises
``P2_FRAME_ERROR``. Such a beat, and every beat of a frame that passes
through, leaves unrebuilt. Replay beats before the first ``tuser`` after a
core reset, and frames that pass through, raise no ``P2_FRAME_ERROR``.

Registers
---------

Registers are 32 bits at word addresses. Transfers have no wait state, except
one that starts in the first ``pclk`` cycle after ``presetn`` rises, which has
one. An
access to an address that is not listed, or whose two low bits are not 0,
completes with ``apb_slverr`` high, writes nothing and reads 0. A write to a read-only register is ignored
without an error. Byte strobes select the bytes that a write changes.
Fields outside those listed read 0.

======= ==================== ====== ========================================================
address name                 access content
======= ==================== ====== ========================================================
0x000   ``ID``               RO     0x484C_0100
0x004   ``CTRL``             RW     0: ``REBUILD_EN``, reset 1
0x008   ``CLIP_LEVEL``       RW     9:0: clip level, reset 1023
0x00C   ``FRAME_SIZE``       RW     10:0: width, reset 1920; 26:16: height, reset 1080
0x010   ``MIN_SAMPLES``      RW     3:0: minimum border samples of a rebuilt region, reset 1
0x014   ``STATUS``           RO     0: ``CONFIG_BUSY``, 1: ``CORE_READY``
0x018   ``IRQ_STATUS``       W1C    event bits, below, reset 0
0x01C   ``IRQ_ENABLE``       RW     one enable per event bit, reset 0
0x020   ``LABEL_COUNT``      RO     9:0: labels used by the last finished pass-1 frame, reset 0
0x024   ``RESOLVE_CYCLES``   RO     15:0: cycles of the last resolve, saturated, reset 0
======= ==================== ====== ========================================================

A written width is made even and held to 64 to 1920, after the strobed bytes
are merged with the old value, and a written height to 1 to 2047. The register reads the value that is used.

``CONFIG_BUSY`` is high from a write to ``CTRL``, ``CLIP_LEVEL``,
``FRAME_SIZE`` or ``MIN_SAMPLES`` (with any byte strobes, none included) until it has reached
the core, and after ``presetn`` until the reset values have. A new setting
applies from the first frame that pass 1 starts after it has reached the
core. ``CORE_READY`` is high once the core has received the settings after
its reset, which is when its stream inputs may become ready.

=== ==================== ===============================================
bit event                raised when
=== ==================== ===============================================
0   ``P1_FRAME_DONE``    pass 1 ends a frame (``LABEL_COUNT`` updated)
1   ``RESOLVE_DONE``     the resolver finishes a frame
                         (``RESOLVE_CYCLES`` updated)
2   ``P2_FRAME_DONE``    pass 2 finishes a paired frame
3   ``LABEL_OVERFLOW``   a clipped pixel found no free label
4   ``P1_FRAME_ERROR``   a pass-1 framing error (see Framing)
5   ``P1_LINE_ERROR``    a pass-1 ``tlast`` error
6   ``P2_FRAME_ERROR``   a pass-2 framing error
=== ==================== ===============================================

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
enable. An event reaches ``IRQ_STATUS`` a few cycles of each clock after it
happens.

Where requests meet
-------------------

================================ ============================================
requests                         outcome
================================ ============================================
line-buffer read and write on    the read goes first; the write waits in its
one bank in one cycle            bank's queue and lands before the row below
                                 reads that word
allocation and merge of one      the allocation is written first, since both
label in one beat                travel in one bundle in that order
merge request equal to a         dropped
waiting one
two updates of one label in a    added into one update
beat
accumulator and resolver on a    never together: the resolver takes a
statistics bank                  statistics bank only after the accumulator
                                 has written back that frame
resolver and pass 2 on a ratio   never together: the resolver writes a bank
bank                             only after pass 2 has finished the frame
                                 that last used it, and pass 2 reads a bank
                                 only after the resolver has finished it
event and ``IRQ_STATUS`` clear   the event wins and the bit stays set
in one cycle
APB write and a snapshot         the snapshot in flight carries the older
already in flight                values, and a second one follows with the
                                 new values
================================ ============================================

Resets
------

The settings and events cross between ``clk`` and ``pclk`` by toggle
handshakes, which are correct for a ``pclk`` period from 0.5 to 5 times the
``clk`` period. Each reset is asserted asynchronously and released through a
two-flop synchronizer of its own clock. Each must stay low for at least 2 cycles of its
own clock, and its clock may stop while it is low.

``rst_n`` alone clears the whole core. Every frame in flight is lost, the
stream outputs drop ``tvalid``, and the stream inputs stay not ready. After
the release the core asks the register file for a fresh copy of the settings.
Both stream inputs stay not ready until it arrives (``CORE_READY``), within
about 8 ``clk`` and 3 ``pclk`` cycles. Pass 1 then waits for a ``tuser``
beat, and pass 2 passes replayed frames through until pass-1 frame 0 has
ended. The registers keep their values, and an event raised before the reset
may still be reported after it.

``presetn`` alone returns every register to its reset value and clears
``IRQ_STATUS``. The reset values are then sent to the core, which uses them
from its next frame. Streams keep running, and ``CORE_READY`` stays high. An event in flight when the reset
came is reported after it, so an event is never lost, and one whose report
was not yet acknowledged may be reported twice. A transfer whose access phase
spans ``presetn`` completes after the reset, and a write then takes effect
after the reset values.

While a domain is in reset, its ports accept nothing. ``apb_ready`` is low
during ``presetn``, and ``s_pix_tready`` and ``s_rpl_tready`` are low during
``rst_n``. A transfer can start in the first cycle after a reset ends.
