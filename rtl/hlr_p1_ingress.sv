// Pass-1 ingress

module hlr_p1_ingress #(
  parameter int MERGE_QUEUE_DEPTH = 8
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_pix_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,

  input  logic [9:0]  cfg_clip_level,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [3:0]  cfg_min_samples,
  input  logic        cfg_rebuild_en,
  input  logic        cfg_ready,
  input  logic [1:0]  bank_free,

  input  logic        lbl_release,
  input  logic [1:0]  merge_release,
  input  logic [1:0]  stats_release,
  input  logic        lb_busy,

  output logic        lb_rd_valid,
  output logic [9:0]  lb_rd_word,

  output logic        s1_valid,
  output logic        s1_marker,
  output logic        s1_sof,
  output logic        s1_eof,
  output logic        s1_row_first,
  output logic        s1_row_last,
  output logic        s1_row0,
  output logic [9:0]  s1_x,
  output logic        s1_parity,
  output logic        s1_clip_a,
  output logic        s1_clip_b,
  output logic [29:0] s1_color_a,
  output logic [29:0] s1_color_b,
  output logic        s1_tlast,
  output logic        s1_tuser,

  output logic        frame_start,
  output logic        frame_start_parity,
  output logic        frame_end,
  output logic        frame_end_parity,
  output logic [9:0]  frame_clip_level,
  output logic [10:0] frame_width,
  output logic [10:0] frame_height,
  output logic [3:0]  frame_min_samples,
  output logic        frame_rebuild_en,
  output logic        frame0_ended,
  output logic        ev_frame_done,
  output logic        ev_frame_error,
  output logic        ev_line_error
);

  localparam int LABEL_CAPACITY = 7;
  localparam int STATS_CAPACITY = 8;
  localparam int MERGE_BITS = $clog2(MERGE_QUEUE_DEPTH + 1);

  // Hold the input beat
  logic        accept;
  logic        s0_valid;
  logic [29:0] s0_color_a;
  logic [29:0] s0_color_b;
  logic        s0_tlast;
  logic        s0_tuser;
  logic [9:0]  s0_clip_level;
  logic [10:0] s0_width;
  logic [10:0] s0_height;
  logic [3:0]  s0_min_samples;
  logic        s0_rebuild_en;
  logic        s0_leave;

  assign accept = s_pix_tvalid && s_pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept || (s0_valid && !s0_leave);
    end
  end

  // Load the colors and the settings whenever ready, so that the late tvalid enables only the
  // sideband. A ready input register is empty or passes its beat on in this cycle, and only the
  // settings taken with a tuser beat are used.
  always_ff @(posedge clk) begin
    if (s_pix_tready) begin
      s0_color_a     <= s_pix_tdata[29:0];
      s0_color_b     <= s_pix_tdata[61:32];
      s0_clip_level  <= cfg_clip_level;
      s0_width       <= cfg_width;
      s0_height      <= cfg_height;
      s0_min_samples <= cfg_min_samples;
      s0_rebuild_en  <= cfg_rebuild_en;
    end
  end

  // Load the sideband only with a beat, since it may be unknown while tvalid is low.
  always_ff @(posedge clk) begin
    if (accept) begin
      s0_tlast <= s_pix_tlast;
      s0_tuser <= s_pix_tuser;
    end
  end

  // Keep the frame state
  logic frame_open;
  logic parity;
  logic [9:0] pos_x;
  logic [10:0] pos_y;
  logic pos_first;
  logic pos_last;
  logic pos_row0;
  logic pos_y_last;
  logic [9:0] pos_rd_word;

  // Classify the input beat
  logic [MERGE_BITS-1:0] merge_used;
  logic [3:0] stats_used;
  logic marker_room;
  logic s0_marker;
  logic s0_start;
  logic s0_drop;
  logic s0_pixel;
  logic s0_advance;
  logic s0_frame_last;

  assign marker_room = (merge_used < MERGE_BITS'(MERGE_QUEUE_DEPTH)) && (stats_used < 4'(STATS_CAPACITY));
  assign s0_marker  = s0_valid && s0_tuser && frame_open && marker_room;
  assign s0_start   = s0_valid && s0_tuser && !frame_open && bank_free[!parity];
  assign s0_drop    = s0_valid && !s0_tuser && !frame_open;
  assign s0_pixel   = s0_valid && !s0_tuser && frame_open;
  assign s0_advance = s0_start || s0_pixel;
  assign s0_leave   = s0_advance || s0_drop;
  assign s0_frame_last = s0_pixel && pos_last && pos_y_last;

  // Read two words ahead
  assign lb_rd_valid = s0_advance;
  assign lb_rd_word  = pos_rd_word;

  // Track the frame
  logic frame_open_next;
  logic parity_next;

  assign frame_open_next = s0_start || (frame_open && !s0_marker && !s0_frame_last);
  assign parity_next     = s0_start ? !parity : parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      parity     <= 1'b1;
    end else begin
      frame_open <= frame_open_next;
      parity     <= parity_next;
    end
  end

  // Capture the frame settings
  always_ff @(posedge clk) begin
    if (s0_start) begin
      frame_clip_level  <= s0_clip_level;
      frame_width       <= s0_width;
      frame_height      <= s0_height;
      frame_min_samples <= s0_min_samples;
      frame_rebuild_en  <= s0_rebuild_en;
    end
  end

  // Count the beat position
  logic [9:0] beats;
  logic [9:0] beats_less2;
  logic [9:0] beats_less3;
  logic [10:0] height_less2;

  assign beats        = frame_width[10:1];
  assign beats_less2  = beats - 10'd2;
  assign beats_less3  = beats - 10'd3;
  assign height_less2 = frame_height - 11'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_x       <= '0;
      pos_y       <= '0;
      pos_first   <= 1'b1;
      pos_last    <= 1'b0;
      pos_row0    <= 1'b1;
      pos_y_last  <= 1'b0;
      pos_rd_word <= 10'd2;
    end else if (s0_marker || s0_frame_last) begin
      pos_x       <= '0;
      pos_y       <= '0;
      pos_first   <= 1'b1;
      pos_last    <= 1'b0;
      pos_row0    <= 1'b1;
      pos_rd_word <= 10'd2;
    end else if (s0_start) begin
      // Lines are at least 32 beats long, so beat 1 is never near the end.
      pos_x       <= 10'd1;
      pos_first   <= 1'b0;
      pos_y_last  <= (s0_height == 11'd1);
      pos_rd_word <= 10'd3;
    end else if (s0_pixel && pos_last) begin
      pos_x       <= '0;
      pos_y       <= pos_y + 11'd1;
      pos_first   <= 1'b1;
      pos_last    <= 1'b0;
      pos_row0    <= 1'b0;
      pos_y_last  <= (pos_y == height_less2);
      pos_rd_word <= 10'd2;
    end else if (s0_pixel) begin
      pos_x       <= pos_x + 10'd1;
      pos_first   <= 1'b0;
      pos_last    <= (pos_x == beats_less2);
      if (pos_x == beats_less3) begin
        pos_rd_word <= 10'd0;
      end else if (pos_x == beats_less2) begin
        pos_rd_word <= 10'd1;
      end else begin
        pos_rd_word <= pos_x + 10'd3;
      end
    end
  end

  // Detect clipping per frame
  logic [9:0] clip_level;
  logic       clip_a;
  logic       clip_b;

  assign clip_level = s0_tuser ? s0_clip_level : frame_clip_level;
  assign clip_a = (s0_color_a[29:20] >= clip_level) || (s0_color_a[19:10] >= clip_level)
                  || (s0_color_a[9:0] >= clip_level);
  assign clip_b = (s0_color_b[29:20] >= clip_level) || (s0_color_b[19:10] >= clip_level)
                  || (s0_color_b[9:0] >= clip_level);

  // Register stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_advance || s0_marker;
    end
  end

  always_ff @(posedge clk) begin
    s1_marker    <= s0_marker;
    s1_sof       <= s0_start;
    s1_eof       <= s0_marker || (pos_last && pos_y_last);
    s1_row_first <= pos_first;
    s1_row_last  <= pos_last;
    s1_row0      <= pos_row0;
    s1_x         <= pos_x;
    s1_parity    <= parity_next;
    s1_clip_a    <= clip_a;
    s1_clip_b    <= clip_b;
    s1_color_a   <= s0_color_a;
    s1_color_b   <= s0_color_b;
    s1_tlast     <= s0_tlast;
    s1_tuser     <= s0_tuser;
  end

  // Pulse the frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start    <= 1'b0;
      frame_end      <= 1'b0;
      frame0_ended   <= 1'b0;
      ev_frame_error <= 1'b0;
      ev_line_error  <= 1'b0;
    end else begin
      frame_start    <= s0_start;
      frame_end      <= s0_marker || s0_frame_last;
      frame0_ended   <= frame0_ended || s0_marker || s0_frame_last;
      ev_frame_error <= s0_marker || s0_drop;
      ev_line_error  <= s0_advance && (s0_tlast != pos_last);
    end
  end

  assign frame_start_parity = parity;
  assign frame_end_parity   = parity;
  assign ev_frame_done      = frame_end;

  // Count the reservations
  logic [2:0] label_used;
  logic [3:0] label_base;
  logic [3:0] label_next;
  logic [MERGE_BITS+1:0] merge_base;
  logic [MERGE_BITS+1:0] merge_next;
  logic [5:0] stats_base;
  logic [5:0] stats_next;

  assign label_base = {1'b0, label_used} - {3'b0, lbl_release} - {3'b0, s0_drop};
  assign merge_base = {2'b0, merge_used} + (MERGE_BITS+2)'(s0_marker)
                      - (MERGE_BITS+2)'(merge_release) - (MERGE_BITS+2)'(s0_drop);
  assign stats_base = {2'b0, stats_used} + 6'(s0_marker) - 6'(stats_release) - 6'(s0_drop);

  assign label_next = accept ? label_base + 4'd1 : label_base;
  assign merge_next = accept ? merge_base + (MERGE_BITS+2)'(1) : merge_base;
  assign stats_next = accept ? stats_base + 6'd1 : stats_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_used <= '0;
      merge_used <= '0;
      stats_used <= '0;
    end else begin
      label_used <= label_next[2:0];
      merge_used <= merge_next[MERGE_BITS-1:0];
      stats_used <= stats_next[3:0];
    end
  end

  // Decide ready for both outcomes of this cycle's tvalid, which arrives late.
  logic start_waits;
  logic idle_hold;
  logic idle_room;
  logic accept_room;
  logic ready_idle;
  logic ready_accept;

  assign start_waits = frame_open_next || !bank_free[!parity_next];
  assign idle_hold   = s0_valid && !s0_leave && s0_tuser && start_waits;
  assign idle_room   = (label_base < 4'(LABEL_CAPACITY)) && (merge_base < (MERGE_BITS+2)'(MERGE_QUEUE_DEPTH))
                       && (stats_base < 6'(STATS_CAPACITY));
  assign accept_room = (label_base < 4'(LABEL_CAPACITY - 1)) && (merge_base < (MERGE_BITS+2)'(MERGE_QUEUE_DEPTH - 1))
                       && (stats_base < 6'(STATS_CAPACITY - 1));
  assign ready_idle   = cfg_ready && !lb_busy && idle_room && !idle_hold;
  assign ready_accept = cfg_ready && !lb_busy && accept_room && !(s_pix_tuser && start_waits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
    end else begin
      s_pix_tready <= accept ? ready_accept : ready_idle;
    end
  end

  // Check the reservations
  assert property (@(posedge clk) disable iff (!rst_n) !s_pix_tready || !s0_valid || s0_leave);
  assert property (@(posedge clk) disable iff (!rst_n) label_next <= 4'(LABEL_CAPACITY));
  assert property (@(posedge clk) disable iff (!rst_n) merge_next <= (MERGE_BITS+2)'(MERGE_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) stats_next <= 6'(STATS_CAPACITY));

endmodule
