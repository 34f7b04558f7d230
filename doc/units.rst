Varde-HLR units
===============

This describes how the units of ``varde_hlr`` connect, signal by signal, and
the cycle on which each signal is valid. It is for the people who change the
RTL. The top level (``rtl/varde_hlr.sv``) holds every connection named here.
Unless said otherwise a signal is a single-cycle pulse or a level on ``clk``,
registered at its source, and ``rst_n`` is the synchronized core reset
(asynchronous assertion, active low). Control registers have a reset, and
datapath registers do not.

Pass-1 ingress (``hlr_p1_ingress``)
-----------------------------------

The ingress owns ``s_pix_tready``, the input register (stage 0), stage 1,
the frame and line counters, and the reservation counters.

``s_pix_tready`` is a register. It is high in the next cycle only if, after the
current cycle's acceptance and releases, each of these has room for one more
beat: the label counter (capacity 7, released by ``lbl_release``), the merge
counter (capacity ``MERGE_QUEUE_DEPTH``, released by ``merge_release``, 0 to
3 a cycle), the statistics counter (capacity 8, ``stats_release``); and
``lb_busy`` is low, ``cfg_ready`` is high, and no beat is held in the input
register. ``merge_release`` is the sum of the merge engine's ``pop`` and the
labeler's two returns. Each accepted beat takes one unit from all three counters.

A beat leaves stage 0 (``s0 advance``) in the cycle after acceptance, unless
it starts a frame whose banks are not free (``bank_free[parity]`` low) or an
end marker must go first. In the cycle it advances the ingress drives
``lb_rd_valid`` and ``lb_rd_word``: word ``x + 2`` for ``x <= M - 3``,
word 0 for ``x = M - 2`` and word 1 for ``x = M - 1`` (``M = width / 2``).

Stage 1 registers (``s1_*``) are valid when ``s1_valid`` is high:

=================== =========================================================
signal              meaning
=================== =========================================================
``s1_marker``       an end marker, not a pixel beat: only ``s1_eof`` and
                    ``s1_parity`` matter, and no label beat, read or write
                    belongs to it
``s1_sof``          first beat of a frame
``s1_eof``          last beat of the frame, or an end marker
``s1_row_first``    beat 0 of a line
``s1_row_last``     beat ``M - 1`` of a line
``s1_row0``         line 0 of the frame (no row above)
``s1_x``            beat index in the line
``s1_parity``       frame parity (frame number mod 2)
``s1_clip_a/b``     pixel clipped, by the frame's clip level
``s1_color_a/b``    30-bit color
``s1_tlast/tuser``  the beat's own sideband, for the label beat
=================== =========================================================

An end marker is made when a ``tuser`` beat arrives while a frame is open. It
takes a reservation like a beat, and it goes to stage 1 one cycle ahead of the
``tuser`` beat, which is held in the input register for that cycle.

Frame events: ``frame_start`` (with ``frame_start_parity``) is a pulse when a
``tuser`` beat advances. ``frame_end`` (with ``frame_end_parity`` and the
frame's settings ``frame_clip_level``, ``frame_width``, ``frame_height``,
``frame_min_samples`` and ``frame_rebuild_en``, valid in that cycle) is a
pulse when the last beat or an end marker advances. ``frame0_ended`` rises
with the first ``frame_end`` after reset and stays high. ``ev_frame_done`` is
pulsed with ``frame_end``. ``ev_frame_error`` and ``ev_line_error`` are
pulses.

Line buffer (``hlr_linebuf``)
-----------------------------

The two banks are ``u_bank_even`` and ``u_bank_odd`` (``hlr_sram_512x64``).
A read request (``rd_valid``, ``rd_word``) is sent to the macro in the same
cycle and always wins its bank. Writes (``wr_valid``, ``wr_word``,
``wr_data``, from stage 3) go to the bank's queue, or straight to the macro
when the queue is empty and the bank is not read in that cycle. Each queue
holds two words. ``busy`` is a register that is high while either queue is
full. An exhaustive search over acceptance patterns, held frame starts
included, showed that this is enough for the writes of every beat that may
still be accepted, so no write is lost.

The window is loaded when a pixel beat enters stage 2 (``s1_valid`` high,
``s1_marker`` low), from stage-1 information:

* ``win_cur`` is word ``x``, ``win_prev_b`` is pixel b of word ``x - 1`` and
  ``win_next_a`` is pixel a of word ``x + 1``. Pixel b of word ``x + 1`` is not
  needed, because bit 30 of a pixel a already includes its pixel b's count.
* For ``s1_row_first`` the window is the two capture registers (word 0 from
  the even bank, word 1 from the odd one), with the left pixel absent.
  Otherwise it shifts by one word, and word ``x + 1`` comes from the capture
  register of bank ``(x + 1) mod 2``.
* An absent pixel (row above row 0, left of beat 0, right of beat ``M - 1``)
  reads as ``32'h4000_0000`` (unclipped and counted).

The capture register of a bank loads in the cycle after a read was issued
and holds its word until the next read of that bank.

Labeler (``hlr_labeler``)
-------------------------

The labeler registers stage 1 into its stage 2, decides both labels from
stage 2 and the window (both valid in the same cycle), and registers the
result as stage 3. It keeps, across beats of one line, pixel b of the last
beat (clipped, label, labeled, counted, color) and the counted marks that
the last beat set on the two pixels of the row above that the next beat
shares (columns ``2x + 1`` and ``2x + 2``). Both are cleared for
``row_first``. The allocation counter restarts at 1 with ``sof``.

At stage 3 (registered outputs):

* ``lb_wr_valid``, ``lb_wr_word`` (= ``x``) and ``lb_wr_data``: the word of
  the beat in the line-buffer format, for pixel beats.
* ``stats_return``: a pulse that gives back the beat's statistics
  reservation when the bundle would be empty and the beat does not end the
  frame. ``merge_return`` does the same for the merge reservation, but comes
  from the stage-1 registers (edge 2), when neither pixel of the beat is
  clipped. ``merge_empty_return`` comes from the stage-3 registers, when a
  beat with a clipped pixel has no allocation, no merge and no end of frame,
  and that bundle is not pushed. Markers keep both reservations.
* The label beat enters the output FIFO (``m_lbl_*``). The FIFO's output
  register drives the ports, so the beat is visible at edge 4.
  ``lbl_release`` pulses when a label beat leaves (``tvalid && tready``).

One cycle later (edge 4) the bundles are pushed, each exactly when its
reservation was kept:

* Merge bundle (``mb_*``): ``mb_valid``, ``mb_parity``, ``mb_eof``, an
  allocation (``mb_alloc_valid``, ``mb_alloc_label``), and one merge
  (``mb_merge_valid``, ``mb_merge_low < mb_merge_high``).
* Statistics bundle (``sb_*``): ``sb_valid``, ``sb_parity``, ``sb_eof``, an
  allocation, and two updates (``sb_update_valid[i]``, label, 13-bit red,
  green and blue sums, 4-bit pixel count). Update 0 is pixel a's and comes
  first, update 1 is pixel b's. When both pixels update one label, update 0
  holds their sum and update 1 is empty.
* With ``eof``, ``frame_label_count`` (labels allocated, 0 to 511) is valid
  with ``frame_label_count_valid`` and ``frame_label_count_parity``.

``ev_label_overflow`` pulses for each pixel that needed a label and got 0.

Union-find (``hlr_merge``)
--------------------------

The queue takes a bundle whenever ``mb_valid`` is high. The reservation
guarantees room, and an overflow is an assertion failure. ``pop`` pulses one
cycle after a bundle's last item has entered the engine and its slot is free.
A merge is compared for the dedup with every occupied slot of the same parity,
the bundle being worked on included. The engine drives
``eq_enable``, ``eq_write``, ``eq_bank``, ``eq_addr`` and ``eq_wdata``
(parent in 8:0), and reads ``eq0_rdata``/``eq1_rdata`` two cycles after it
issues a read. ``frame_done`` (with ``frame_done_parity``) pulses when an
``eof`` bundle is done. The root cache is cleared with it.

Border accumulator (``hlr_stats``)
----------------------------------

The queue (8 bundles) takes a bundle whenever ``sb_valid`` is high, and
``pop`` pulses when a slot is free. The table port is ``st_enable``,
``st_write``, ``st_bank``, ``st_addr``, ``st_wdata``, with ``st0_rdata`` and
``st1_rdata`` two cycles after a read. At ``eof`` every cache entry is written
back, and then ``frame_done`` (with ``frame_done_parity``) pulses. The cache
registers sit behind a clock gate (``hlr_clock_gate``, test enable
``scan_en``) that is open while the accumulator has work.

Resolver (``hlr_resolver``) and divider (``hlr_divider``)
---------------------------------------------------------

The resolver keeps, for each parity, whether pass 1 holds its equivalence and
statistics banks (set by ``frame_start``), whether the frame has ended, the
frame's settings (from ``frame_end``), its label count, and whether the merge
engine and the accumulator are done with it. ``bank_free[p]`` is low from
``frame_start`` of parity ``p`` until the resolver has finished that frame.

It resolves frames in order of parity, starting at 0 after reset, and starts
on parity ``p`` when the frame has ended, both units are done, and
``ratio_bank_ready[p]`` is low. While it works, ``active`` is high and
``parity`` is ``p``, and the top gives it the equivalence and statistics
banks of that parity. ``rt_active`` and ``rt_parity`` (the parity register is
held in five copies to keep its fanout low) give it both ratio copies of that
parity as well: ``rt_write`` writes one word into both copies, and a read returns
copy a on ``ratio_a0_rdata`` or ``ratio_a1_rdata``.

When it is done it stores the settings in ``bank_*[p]``, sets
``ratio_bank_ready[p]``, pulses ``ev_resolve_done`` and updates
``resolve_cycles`` (saturating at 65,535). ``p2_frame_done`` (with its
parity) clears ``ratio_bank_ready``. The divider (``u_divider``) and the
resolver's registers sit behind a clock gate that is open while it works.

Pass-2 fill (``hlr_p2_fill``)
-----------------------------

Pass 2 owns ``s_rpl_tready`` (a register, low while ``cfg_ready`` is low,
while a beat waits in the input register, or while the output FIFO and the
pipeline hold 10 beats), the pipeline, the pairing state and the output FIFO.
In the cycle a beat enters the input register's next stage it drives
``rt_a_enable``/``rt_b_enable``, ``rt_bank`` and the two label addresses. The
ratio words are on ``ratio_a0_rdata`` to ``ratio_b1_rdata`` two cycles later.
A read is made only for a paired frame, and only for a pixel with the clipped
flag and a label. ``frame_done`` with ``frame_done_parity`` pulses when a
paired frame is finished. The datapath registers of stages 3 to 6 sit behind
a clock gate that is open while stage 2 or any of stages 3 to 5 holds a
beat, and the output data register behind a second gate that is open
whenever the output register can take a beat.

Register file (``hlr_regs``) and crossings (``hlr_cdc``)
--------------------------------------------------------

``hlr_regs`` decodes APB, holds the settings and ``IRQ_STATUS``, and pulses
``reg_cfg_written`` after a write to a setting. Its registers sit behind a
clock gate that opens for writes and status updates. ``hlr_cdc`` holds a
snapshot of the settings and sends it with a request toggle, which the core
side synchronizes (``hlr_sync``) before it loads the held snapshot and
answers with an acknowledge toggle. A snapshot is sent after
``reg_cfg_written``, once after ``presetn``, and whenever the synchronized
``core_cfg_ready`` is low with no snapshot in flight. ``cfg_busy`` is high
from ``reg_cfg_written`` until the acknowledge of the snapshot that carried
it. Events go the other way: the core side collects ``core_events`` into
sticky bits and sends them with ``core_label_count`` and
``core_resolve_cycles`` by a second toggle pair, and clears its event bits on
the acknowledge. The APB side pulses ``status_valid`` with ``apb_events``.
The value ports update only with their own event bit. ``core_cfg_seen`` is
``core_cfg_ready`` synchronized into ``pclk``.

Wrappers
--------

``hlr_sram_512x64``, ``hlr_sram_512x32`` and ``hlr_sram_512x16`` instantiate
the kit macro as ``u_macro`` with ``A_DLY`` high, the bit mask all ones and
the BIST inputs tied low, ``A_MEN = enable``, ``A_WEN = enable && write`` and
``A_REN = enable && !write``. ``rdata`` is the capture register, loaded in
the cycle after a read. ``hlr_clock_gate`` instantiates ``sg13g2_slgcp_1``
(``GATE = enable``, ``SCE = test_enable``). ``hlr_sync`` is two flops with an
asynchronous reset and a ``WIDTH`` parameter. ``hlr_reset_sync`` asserts
asynchronously, releases after two edges, and passes ``rst_in_n`` straight
through when ``test_mode`` is high.
