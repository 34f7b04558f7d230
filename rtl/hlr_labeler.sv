// Pass-1 labeler

module hlr_labeler (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        s1_valid,
  input  logic        s1_marker,
  input  logic        s1_sof,
  input  logic        s1_eof,
  input  logic        s1_row_first,
  input  logic [9:0]  s1_x,
  input  logic        s1_parity,
  input  logic        s1_clip_a,
  input  logic        s1_clip_b,
  input  logic [29:0] s1_color_a,
  input  logic [29:0] s1_color_b,
  input  logic        s1_tlast,
  input  logic        s1_tuser,

  input  logic [31:0] win_prev_b,
  input  logic [63:0] win_cur,
  input  logic [31:0] win_next_a,

  output logic        lb_wr_valid,
  output logic [9:0]  lb_wr_word,
  output logic [63:0] lb_wr_data,

  output logic [19:0] m_lbl_tdata,
  output logic        m_lbl_tvalid,
  input  logic        m_lbl_tready,
  output logic        m_lbl_tlast,
  output logic        m_lbl_tuser,
  output logic        lbl_release,

  output logic        merge_return,
  output logic        merge_empty_return,
  output logic        stats_return,

  output logic        mb_valid,
  output logic        mb_parity,
  output logic        mb_eof,
  output logic        mb_alloc_valid,
  output logic [8:0]  mb_alloc_label,
  output logic        mb_merge_valid,
  output logic [8:0]  mb_merge_low,
  output logic [8:0]  mb_merge_high,

  output logic        sb_valid,
  output logic        sb_parity,
  output logic        sb_eof,
  output logic        sb_alloc_valid,
  output logic [8:0]  sb_alloc_label,
  output logic [1:0]  sb_update_valid,
  output logic [1:0][8:0]  sb_update_label,
  output logic [1:0][12:0] sb_update_red,
  output logic [1:0][12:0] sb_update_green,
  output logic [1:0][12:0] sb_update_blue,
  output logic [1:0][3:0]  sb_update_count,

  output logic        frame_label_count_valid,
  output logic        frame_label_count_parity,
  output logic [9:0]  frame_label_count,
  output logic        ev_label_overflow
);

  // Convert line-buffer words
  function automatic logic [31:0] pixel_a(input logic [31:0] half);
    return {half[31:30], half[20:0], half[29:21]};
  endfunction

  function automatic logic [31:0] pixel_b(input logic [31:0] half);
    return {half[1:0], half[31:11], half[10:2]};
  endfunction

  function automatic logic [63:0] pack_word(input logic [31:0] a, input logic [31:0] b);
    return {b[29:9], b[8:0], b[31:30], a[31:30], a[8:0], a[29:9]};
  endfunction

  // Sum the masked colors
  function automatic logic [35:0] masked_sum(input logic [3:0] mask, input logic [119:0] color);
    logic [35:0] sum;
    sum = '0;
    for (int channel = 0; channel < 3; channel++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        sum[channel*12 +: 12] = sum[channel*12 +: 12]
                                + (mask[pixel] ? {2'b00, color[pixel*30 + channel*10 +: 10]} : 12'd0);
      end
    end
    return sum;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  function automatic logic [35:0] widen(input logic [29:0] color);
    return {2'b00, color[29:20], 2'b00, color[19:10], 2'b00, color[9:0]};
  endfunction

  // Register stage 2
  logic        s2_valid;
  logic        s2_marker;
  logic        s2_sof;
  logic        s2_eof;
  logic        s2_row_first;
  logic [9:0]  s2_x;
  logic        s2_parity;
  logic        s2_clip_a;
  logic        s2_clip_b;
  logic [29:0] s2_color_a;
  logic [29:0] s2_color_b;
  logic        s2_tlast;
  logic        s2_tuser;

  // Give the merge reservation back from stage 1, where the clip flags are registers already. The
  // counter has it back at edge 2, so two clip-free beats are in flight and a queue of four still
  // takes one beat per cycle while an end-of-frame bundle waits.
  logic s2_merge_keep;

  assign merge_return = s1_valid && !s1_marker && !s1_eof && !s1_clip_a && !s1_clip_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_marker     <= s1_marker;
    s2_merge_keep <= !merge_return;
    s2_sof        <= s1_sof;
    s2_eof        <= s1_eof;
    s2_row_first  <= s1_row_first;
    s2_x          <= s1_x;
    s2_parity     <= s1_parity;
    s2_clip_a     <= s1_clip_a;
    s2_clip_b     <= s1_clip_b;
    s2_color_a    <= s1_color_a;
    s2_color_b    <= s1_color_b;
    s2_tlast      <= s1_tlast;
    s2_tuser      <= s1_tuser;
  end

  logic s2_pixel;

  assign s2_pixel = s2_valid && !s2_marker;

  // Unpack the row above
  logic [3:0][31:0] above;
  logic [3:0]       above_clip;
  logic [3:0]       above_labeled;
  logic [3:0]       above_counted;
  logic [3:0][8:0]  above_label;
  logic [3:0][29:0] above_color;

  assign above[0] = win_prev_b;
  assign above[1] = pixel_a(win_cur[31:0]);
  assign above[2] = pixel_b(win_cur[63:32]);
  assign above[3] = win_next_a;

  for (genvar column = 0; column < 4; column++) begin : g_above
    assign above_clip[column]    = above[column][31];
    assign above_labeled[column] = above[column][31] && (above[column][8:0] != 9'd0);
    assign above_label[column]   = above[column][8:0];
    assign above_color[column]   = above[column][29:0];
  end

  // A pixel b of the row above is also counted when its clipped right neighbor counted it. The
  // flag of a pixel a already holds the count by its pixel b, so the flags of word x + 1 add nothing.
  assign above_counted[0] = above[0][30] || (above[1][31] && above[1][30]);
  assign above_counted[1] = above[1][30];
  assign above_counted[2] = above[2][30] || (above[3][31] && above[3][30]);
  assign above_counted[3] = above[3][30];

  // Hold the west pixel state
  logic        west_clip;
  logic        west_labeled;
  logic        west_counted;
  logic [8:0]  west_label;
  logic [29:0] west_color;
  logic        mark_left;
  logic        mark_right;
  logic [9:0]  next_label;

  logic west_clip_now;
  logic west_labeled_now;
  logic west_free_now;
  logic mark_right_now;

  assign west_clip_now    = west_clip && !s2_row_first;
  assign west_labeled_now = west_labeled && !s2_row_first;
  assign west_free_now    = !west_clip && !west_counted && !s2_row_first;
  assign mark_right_now   = mark_right && !s2_row_first;

  // Pick the fresh label
  logic [8:0] fresh_label;
  logic       exhausted;

  assign fresh_label = s2_sof ? 9'd1 : next_label[8:0];
  assign exhausted   = !s2_sof && next_label[9];

  // Prepare pixel a
  logic       a_top;
  logic [8:0] a_top_label;
  logic [8:0] a_low_label;
  logic       a_low_labeled;

  assign a_top         = above_labeled[1] || above_labeled[2];
  assign a_top_label   = above_labeled[1] ? above_label[1] : above_label[2];
  assign a_low_label   = above_labeled[0] ? above_label[0] : fresh_label;
  assign a_low_labeled = above_labeled[0] || !exhausted;

  // Prepare pixel b
  logic       b_top;
  logic [8:0] b_top_label;
  logic [8:0] b_low_label;
  logic       b_low_labeled;

  assign b_top         = above_labeled[2] || above_labeled[3];
  assign b_top_label   = above_labeled[2] ? above_label[2] : above_label[3];
  assign b_low_label   = above_labeled[1] ? above_label[1] : fresh_label;
  assign b_low_labeled = above_labeled[1] || !exhausted;

  // Decide the pixel labels
  logic [8:0] a_label;
  logic       a_labeled;
  logic [8:0] b_label;
  logic       b_labeled;

  assign a_label   = a_top ? a_top_label : (west_labeled_now ? west_label : a_low_label);
  assign a_labeled = s2_clip_a && (a_top || west_labeled_now || a_low_labeled);
  assign b_label   = b_top ? b_top_label : (a_labeled ? a_label : b_low_label);
  assign b_labeled = s2_clip_b && (b_top || a_labeled || b_low_labeled);

  // Allocate at most one label, since pixel b needs one only when pixel a has none.
  logic a_new;
  logic b_new;
  logic allocate;

  assign a_new    = s2_clip_a && !a_top && !west_labeled_now && !above_labeled[0];
  assign b_new    = s2_clip_b && !b_top && !a_labeled && !above_labeled[1];
  assign allocate = (a_new || b_new) && !exhausted;

  // Find the merge partners
  logic       a_merge;
  logic [8:0] a_merge_other;
  logic       b_merge;
  logic [8:0] b_merge_other;

  assign a_merge       = s2_clip_a && !above_labeled[1] && above_labeled[2]
                         && (west_labeled_now || above_labeled[0]);
  assign a_merge_other = west_labeled_now ? west_label : above_label[0];
  assign b_merge       = s2_clip_b && !above_labeled[2] && above_labeled[3]
                         && (a_labeled || above_labeled[1]);
  assign b_merge_other = a_labeled ? a_label : above_label[1];

  // Pass on the one merge of the beat. Pixel a merges only when its NE is labeled, and that pixel
  // is N of pixel b, which then takes its label without a merge. A labeled NE of pixel a therefore
  // picks the merge of pixel a.
  logic       merge;
  logic [8:0] merge_first;
  logic [8:0] merge_other;

  assign merge       = a_merge || b_merge;
  assign merge_first = above_labeled[2] ? above_label[2] : above_label[3];
  assign merge_other = above_labeled[2] ? a_merge_other : b_merge_other;

  // Count the border samples
  logic [3:0]       a_free;
  logic             a_self;
  logic [3:0][29:0] a_around;
  logic [3:0]       b_free;
  logic             b_self;
  logic [3:0][29:0] b_around;

  assign a_free[0] = !above_clip[0] && !above_counted[0] && !mark_left;
  assign a_free[1] = !above_clip[1] && !above_counted[1] && !mark_right_now;
  assign a_free[2] = !above_clip[2] && !above_counted[2];
  assign a_free[3] = west_free_now;
  assign a_self    = !s2_clip_a && (|above_clip[2:0] || west_clip_now);
  assign a_around  = {west_color, above_color[2], above_color[1], above_color[0]};

  assign b_free[0] = !above_clip[1] && !above_counted[1] && !mark_right_now && !s2_clip_a;
  assign b_free[1] = !above_clip[2] && !above_counted[2] && !s2_clip_a;
  assign b_free[2] = !above_clip[3] && !above_counted[3];
  assign b_free[3] = !s2_clip_a && !a_self;
  assign b_self    = !s2_clip_b && (|above_clip[3:1] || s2_clip_a);
  assign b_around  = {s2_color_a, above_color[3], above_color[2], above_color[1]};

  // Find the first clipped neighbor
  logic [8:0] a_first_label;
  logic       a_first_labeled;
  logic [8:0] b_first_label;
  logic       b_first_labeled;

  always_comb begin
    if (above_clip[0]) begin
      a_first_label   = above_label[0];
      a_first_labeled = above_labeled[0];
    end else if (above_clip[1]) begin
      a_first_label   = above_label[1];
      a_first_labeled = above_labeled[1];
    end else if (above_clip[2]) begin
      a_first_label   = above_label[2];
      a_first_labeled = above_labeled[2];
    end else begin
      a_first_label   = west_label;
      a_first_labeled = west_labeled_now;
    end
  end

  always_comb begin
    if (above_clip[1]) begin
      b_first_label   = above_label[1];
      b_first_labeled = above_labeled[1];
    end else if (above_clip[2]) begin
      b_first_label   = above_label[2];
      b_first_labeled = above_labeled[2];
    end else if (above_clip[3]) begin
      b_first_label   = above_label[3];
      b_first_labeled = above_labeled[3];
    end else begin
      b_first_label   = a_label;
      b_first_labeled = a_labeled;
    end
  end

  // Form the updates
  logic [3:0]  a_mask;
  logic [3:0]  b_mask;
  logic        a_update;
  logic        b_update;
  logic [8:0]  a_update_label;
  logic [8:0]  b_update_label;
  logic [35:0] a_update_sum;
  logic [35:0] b_update_sum;
  logic [2:0]  a_update_count;
  logic [2:0]  b_update_count;

  assign a_mask = s2_clip_a ? a_free : 4'b0000;
  assign b_mask = s2_clip_b ? b_free : 4'b0000;

  assign a_update       = s2_clip_a ? (a_labeled && (a_mask != 4'b0000)) : a_first_labeled;
  assign b_update       = s2_clip_b ? (b_labeled && (b_mask != 4'b0000)) : b_first_labeled;
  assign a_update_label = s2_clip_a ? a_label : a_first_label;
  assign b_update_label = s2_clip_b ? b_label : b_first_label;
  assign a_update_sum   = s2_clip_a ? masked_sum(a_mask, a_around) : widen(s2_color_a);
  assign b_update_sum   = s2_clip_b ? masked_sum(b_mask, b_around) : widen(s2_color_b);
  assign a_update_count = s2_clip_a ? ones(a_mask) : 3'd1;
  assign b_update_count = s2_clip_b ? ones(b_mask) : 3'd1;

  // Pack the line-buffer word. Bit 30 of a clipped pixel says that it counted its W neighbor.
  logic [31:0] a_stored;
  logic [31:0] b_stored;

  assign a_stored = s2_clip_a ? {1'b1, west_free_now, 21'd0, a_label} : {1'b0, a_self || s2_clip_b, s2_color_a};
  assign b_stored = s2_clip_b ? {1'b1, b_free[3], 21'd0, b_label} : {1'b0, b_self, s2_color_b};

  // Decide which statistics to keep
  logic stats_keep;

  assign stats_keep = s2_marker || s2_eof || s2_clip_a || s2_clip_b || west_clip_now || (|above_clip);

  // Carry the beat state forward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_label <= 10'd1;
    end else if (s2_pixel) begin
      next_label <= (s2_sof ? 10'd1 : next_label) + {9'd0, allocate};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_pixel) begin
      west_clip    <= s2_clip_b;
      west_labeled <= b_labeled;
      west_counted <= b_self;
      west_label   <= b_label;
      west_color   <= s2_color_b;
      mark_left    <= s2_clip_a || s2_clip_b;
      mark_right   <= s2_clip_b;
    end
  end

  // Register stage 3
  logic             s3_valid;
  logic             s3_merge_keep;
  logic             s3_stats_keep;
  logic             s3_eof;
  logic             s3_parity;
  logic             s3_allocate;
  logic [8:0]       s3_alloc_label;
  logic             s3_merge;
  logic [8:0]       s3_merge_first;
  logic [8:0]       s3_merge_other;
  logic [1:0]       s3_update;
  logic [1:0][8:0]  s3_update_label;
  logic [1:0][35:0] s3_update_sum;
  logic [1:0][2:0]  s3_update_count;
  logic [21:0]      s3_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid          <= 1'b0;
      lb_wr_valid       <= 1'b0;
      stats_return      <= 1'b0;
      ev_label_overflow <= 1'b0;
    end else begin
      s3_valid          <= s2_valid;
      lb_wr_valid       <= s2_pixel;
      stats_return      <= s2_pixel && !stats_keep;
      ev_label_overflow <= s2_pixel && (a_new || b_new) && exhausted;
    end
  end

  always_ff @(posedge clk) begin
    lb_wr_word        <= s2_x;
    lb_wr_data        <= pack_word(a_stored, b_stored);
    s3_beat           <= {s2_tuser, s2_tlast, s2_clip_b, s2_clip_b ? b_label : 9'd0,
                          s2_clip_a, s2_clip_a ? a_label : 9'd0};
    s3_merge_keep     <= s2_merge_keep;
    s3_stats_keep     <= stats_keep;
    s3_eof            <= s2_eof;
    s3_parity         <= s2_parity;
    s3_allocate       <= s2_pixel && allocate;
    s3_alloc_label    <= fresh_label;
    s3_merge          <= s2_pixel && merge;
    s3_merge_first    <= merge_first;
    s3_merge_other    <= merge_other;
    s3_update         <= {b_update, a_update} & {2{s2_pixel}};
    s3_update_label   <= {b_update_label, a_update_label};
    s3_update_sum     <= {b_update_sum, a_update_sum};
    s3_update_count   <= {b_update_count, a_update_count};
  end

  // Queue the label beats
  localparam int STORE_DEPTH = 6;

  logic [STORE_DEPTH-1:0][21:0] store;
  logic [2:0]  store_count;
  logic [2:0]  store_head;
  logic [2:0]  store_tail;
  logic [21:0] out_next;
  logic        out_load;
  logic        store_push;
  logic        store_pop;

  assign lbl_release = m_lbl_tvalid && m_lbl_tready;
  assign out_load    = !m_lbl_tvalid || m_lbl_tready;
  assign store_pop   = out_load && (store_count != 3'd0);
  assign store_push  = lb_wr_valid && !(out_load && (store_count == 3'd0));

  function automatic logic [2:0] wrap_next(input logic [2:0] index);
    return (index == 3'(STORE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign out_next = (store_count != 3'd0) ? store[store_head] : s3_beat;

  // Reset the sideband and load it only with a beat, so that it is never unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_lbl_tvalid <= 1'b0;
      m_lbl_tlast  <= 1'b0;
      m_lbl_tuser  <= 1'b0;
      store_count  <= '0;
      store_head   <= '0;
      store_tail   <= '0;
    end else begin
      if (out_load) begin
        m_lbl_tvalid <= lb_wr_valid || (store_count != 3'd0);
      end
      if (out_load && (lb_wr_valid || (store_count != 3'd0))) begin
        m_lbl_tlast <= out_next[20];
        m_lbl_tuser <= out_next[21];
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
      if (store_pop) begin
        store_head <= wrap_next(store_head);
      end
      if (store_push) begin
        store_tail <= wrap_next(store_tail);
      end
    end
  end

  // Write every new beat at the tail, so that the late tready only moves the pointers. A full
  // store never takes a beat, because the reservation holds seven beats at most, one in the
  // output register and six in the store.
  always_ff @(posedge clk) begin
    if (out_load) begin
      m_lbl_tdata <= out_next[19:0];
    end
    if (lb_wr_valid) begin
      store[store_tail] <= s3_beat;
    end
  end

  // Give the merge reservation of a beat with a clipped pixel back at stage 3 when its bundle
  // holds no allocation, no merge and no end of frame. Holding it until the engine pops the
  // bundle limits a queue of four to about half a beat per cycle.
  logic s3_merge_distinct;

  assign s3_merge_distinct  = s3_merge && (s3_merge_first != s3_merge_other);
  assign merge_empty_return = s3_valid && s3_merge_keep && !s3_eof && !s3_allocate && !s3_merge_distinct;

  // Push the bundles
  logic       bundle_parity;
  logic       bundle_eof;
  logic       bundle_allocate;
  logic [8:0] bundle_alloc_label;
  logic       same_label;

  assign same_label = &s3_update && (s3_update_label[0] == s3_update_label[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_valid                <= 1'b0;
      sb_valid                <= 1'b0;
      frame_label_count_valid <= 1'b0;
    end else begin
      mb_valid                <= s3_valid && s3_merge_keep && !merge_empty_return;
      sb_valid                <= s3_valid && s3_stats_keep;
      frame_label_count_valid <= s3_valid && s3_eof;
    end
  end

  always_ff @(posedge clk) begin
    bundle_parity      <= s3_parity;
    bundle_eof         <= s3_eof;
    bundle_allocate    <= s3_allocate;
    bundle_alloc_label <= s3_alloc_label;
    frame_label_count  <= next_label - 10'd1;
  end

  // Order the merge pair
  always_ff @(posedge clk) begin
    mb_merge_valid <= s3_merge_distinct;
    if (s3_merge_first < s3_merge_other) begin
      mb_merge_low  <= s3_merge_first;
      mb_merge_high <= s3_merge_other;
    end else begin
      mb_merge_low  <= s3_merge_other;
      mb_merge_high <= s3_merge_first;
    end
  end

  // Combine updates to one label
  always_ff @(posedge clk) begin
    sb_update_valid    <= {s3_update[1] && !same_label, s3_update[0]};
    sb_update_label    <= s3_update_label;
    sb_update_red[1]   <= {1'b0, s3_update_sum[1][35:24]};
    sb_update_green[1] <= {1'b0, s3_update_sum[1][23:12]};
    sb_update_blue[1]  <= {1'b0, s3_update_sum[1][11:0]};
    sb_update_count[1] <= {1'b0, s3_update_count[1]};
    if (same_label) begin
      sb_update_red[0]   <= {1'b0, s3_update_sum[0][35:24]} + {1'b0, s3_update_sum[1][35:24]};
      sb_update_green[0] <= {1'b0, s3_update_sum[0][23:12]} + {1'b0, s3_update_sum[1][23:12]};
      sb_update_blue[0]  <= {1'b0, s3_update_sum[0][11:0]} + {1'b0, s3_update_sum[1][11:0]};
      sb_update_count[0] <= {1'b0, s3_update_count[0]} + {1'b0, s3_update_count[1]};
    end else begin
      sb_update_red[0]   <= {1'b0, s3_update_sum[0][35:24]};
      sb_update_green[0] <= {1'b0, s3_update_sum[0][23:12]};
      sb_update_blue[0]  <= {1'b0, s3_update_sum[0][11:0]};
      sb_update_count[0] <= {1'b0, s3_update_count[0]};
    end
  end

  // Share the bundle fields
  assign mb_parity                = bundle_parity;
  assign sb_parity                = bundle_parity;
  assign frame_label_count_parity = bundle_parity;
  assign mb_eof                   = bundle_eof;
  assign sb_eof                   = bundle_eof;
  assign mb_alloc_valid           = bundle_allocate;
  assign sb_alloc_valid           = bundle_allocate;
  assign mb_alloc_label           = bundle_alloc_label;
  assign sb_alloc_label           = bundle_alloc_label;

  // Check the store for overflow
  assert property (@(posedge clk) disable iff (!rst_n) !store_push || store_pop || (store_count != 3'(STORE_DEPTH)));

endmodule
