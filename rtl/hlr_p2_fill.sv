// Pass-2 fill

module hlr_p2_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [79:0]       s_rpl_tdata,
  input  logic              s_rpl_tvalid,
  output logic              s_rpl_tready,
  input  logic              s_rpl_tlast,
  input  logic              s_rpl_tuser,

  output logic [71:0]       m_rgb_tdata,
  output logic              m_rgb_tvalid,
  input  logic              m_rgb_tready,
  output logic              m_rgb_tlast,
  output logic              m_rgb_tuser,

  input  logic              cfg_ready,
  input  logic              p1_frame0_ended,
  input  logic [1:0]        ratio_bank_ready,
  input  logic [1:0][9:0]   bank_clip_level,
  input  logic [1:0][10:0]  bank_width,
  input  logic [1:0][10:0]  bank_height,
  input  logic [1:0][9:0]   bank_label_count,
  input  logic [1:0]        bank_rebuild_en,

  output logic              rt_a_enable,
  output logic              rt_b_enable,
  output logic              rt_bank,
  output logic [8:0]        rt_a_addr,
  output logic [8:0]        rt_b_addr,
  input  logic [31:0]       ratio_a0_rdata,
  input  logic [31:0]       ratio_a1_rdata,
  input  logic [31:0]       ratio_b0_rdata,
  input  logic [31:0]       ratio_b1_rdata,

  output logic              frame_done,
  output logic              frame_done_parity,
  output logic              ev_frame_done,
  output logic              ev_frame_error
);

  localparam int FIFO_DEPTH = 10;

  localparam logic [1:0] REF_RED   = 2'd1;
  localparam logic [1:0] REF_GREEN = 2'd2;
  localparam logic [1:0] REF_BLUE  = 2'd3;

  // Input register
  logic        in_valid;
  logic [79:0] in_data;
  logic        in_last;
  logic        in_user;
  logic        accept;
  logic        advance;
  logic        hold;

  assign accept = s_rpl_tvalid && s_rpl_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (advance) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= s_rpl_tdata;
      in_last <= s_rpl_tlast;
      in_user <= s_rpl_tuser;
    end
  end

  // Pairing state
  logic        paired_open;
  logic        frame_parity;
  logic        next_parity;
  logic        frame_closed;
  logic [9:0]  beat_x;
  logic [10:0] beat_y;

  logic        beat_paired;
  logic        beat_parity;
  logic [9:0]  frame_beats;
  logic [9:0]  beat_x_next;
  logic [10:0] beat_y_next;
  logic        line_end;
  logic        frame_last;

  assign beat_paired = in_user ? p1_frame0_ended : paired_open;
  assign beat_parity = in_user ? next_parity : frame_parity;

  assign hold    = in_valid && in_user && p1_frame0_ended && !ratio_bank_ready[next_parity];
  assign advance = in_valid && !hold;

  assign beat_x_next = beat_x + 10'd1;
  assign beat_y_next = beat_y + 11'd1;
  assign frame_beats = 10'(bank_width[frame_parity] >> 1);
  assign line_end    = (beat_x_next == frame_beats);
  assign frame_last  = line_end && (beat_y_next == bank_height[frame_parity]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_open       <= 1'b0;
      frame_parity      <= 1'b0;
      next_parity       <= 1'b0;
      frame_closed      <= 1'b0;
      beat_x            <= 10'd0;
      beat_y            <= 11'd0;
      frame_done        <= 1'b0;
      frame_done_parity <= 1'b0;
      ev_frame_error    <= 1'b0;
    end else begin
      frame_done     <= 1'b0;
      ev_frame_error <= 1'b0;
      if (advance && in_user) begin
        if (paired_open) begin
          frame_done        <= 1'b1;
          frame_done_parity <= frame_parity;
          ev_frame_error    <= 1'b1;
        end
        paired_open  <= p1_frame0_ended;
        frame_closed <= 1'b0;
        beat_x       <= 10'd1;
        beat_y       <= 11'd0;
        if (p1_frame0_ended) begin
          frame_parity <= next_parity;
          next_parity  <= !next_parity;
        end
      end else if (advance && paired_open) begin
        beat_x <= line_end ? 10'd0 : beat_x_next;
        if (line_end) begin
          beat_y <= beat_y_next;
        end
        if (frame_last) begin
          paired_open       <= 1'b0;
          frame_closed      <= 1'b1;
          frame_done        <= 1'b1;
          frame_done_parity <= frame_parity;
        end
      end else if (advance && frame_closed) begin
        ev_frame_error <= 1'b1;
      end
    end
  end

  assign ev_frame_done = frame_done;

  // Read the ratio words
  logic [29:0] in_color_a;
  logic [29:0] in_color_b;
  logic [9:0]  in_field_a;
  logic [9:0]  in_field_b;

  assign in_color_a = in_data[29:0];
  assign in_field_a = in_data[39:30];
  assign in_color_b = in_data[69:40];
  assign in_field_b = in_data[79:70];

  assign rt_bank     = beat_parity;
  assign rt_a_addr   = in_field_a[8:0];
  assign rt_b_addr   = in_field_b[8:0];
  assign rt_a_enable = advance && beat_paired && in_field_a[9] && (in_field_a[8:0] != 9'd0);
  assign rt_b_enable = advance && beat_paired && in_field_b[9] && (in_field_b[8:0] != 9'd0);

  // Decide rebuild and clipping
  logic [9:0] clip_level;
  logic [9:0] label_count;
  logic       rebuild_frame;

  assign clip_level    = bank_clip_level[beat_parity];
  assign label_count   = bank_label_count[beat_parity];
  assign rebuild_frame = beat_paired && bank_rebuild_en[beat_parity];

  function automatic logic pixel_wanted(input logic [9:0] field, input logic [9:0] count);
    pixel_wanted = field[9] && (field[8:0] != 9'd0) && ({1'b0, field[8:0]} <= count);
  endfunction

  function automatic logic [2:0] channel_clipped(input logic [29:0] color, input logic [9:0] level);
    channel_clipped = {color[29:20] >= level, color[19:10] >= level, color[9:0] >= level};
  endfunction

  // Stages 1 and 2
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic        s6_valid;

  typedef struct packed {
    logic        parity;
    logic        last;
    logic        user;
    logic        rebuild_a;
    logic        rebuild_b;
    logic [2:0]  clipped_a;
    logic [2:0]  clipped_b;
    logic [29:0] color_a;
    logic [29:0] color_b;
  } front_t;

  front_t s1;
  front_t s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= advance;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1.parity    <= beat_parity;
      s1.last      <= in_last;
      s1.user      <= in_user;
      s1.rebuild_a <= rebuild_frame && pixel_wanted(in_field_a, label_count);
      s1.rebuild_b <= rebuild_frame && pixel_wanted(in_field_b, label_count);
      s1.clipped_a <= channel_clipped(in_color_a, clip_level);
      s1.clipped_b <= channel_clipped(in_color_b, clip_level);
      s1.color_a   <= in_color_a;
      s1.color_b   <= in_color_b;
    end
    if (s1_valid) begin
      s2 <= s1;
    end
  end

  // Gate stages 3 to 6
  logic fill_clk;

  hlr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (s2_valid || s3_valid || s4_valid || s5_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // Look up in stage 3
  typedef struct packed {
    logic [1:0]  ref_channel;
    logic [9:0]  value;
    logic [14:0] ratio_first;
    logic [14:0] ratio_second;
    logic [1:0]  fill;
  } lookup_t;

  function automatic lookup_t lookup(input logic [31:0] word, input logic [29:0] color,
                                     input logic [2:0] clipped, input logic rebuild);
    lookup_t result;
    result.ref_channel    = word[31:30];
    result.ratio_first  = word[29:15];
    result.ratio_second = word[14:0];
    case (word[31:30])
      REF_RED: begin
        result.value = color[29:20];
        result.fill  = {clipped[1], clipped[0]};
      end
      REF_GREEN: begin
        result.value = color[19:10];
        result.fill  = {clipped[2], clipped[0]};
      end
      REF_BLUE: begin
        result.value = color[9:0];
        result.fill  = {clipped[2], clipped[1]};
      end
      default: begin
        result.value = color[19:10];
        result.fill  = 2'b00;
      end
    endcase
    if (!rebuild) begin
      result.fill = 2'b00;
    end
    return result;
  endfunction

  logic [31:0] word_a;
  logic [31:0] word_b;

  assign word_a = s2.parity ? ratio_a1_rdata : ratio_a0_rdata;
  assign word_b = s2.parity ? ratio_b1_rdata : ratio_b0_rdata;

  typedef struct packed {
    logic        last;
    logic        user;
    logic [29:0] color_a;
    logic [29:0] color_b;
  } carry_t;

  lookup_t s3_a;
  lookup_t s3_b;
  carry_t  s3;

  always_ff @(posedge fill_clk) begin
    s3_a       <= lookup(word_a, s2.color_a, s2.clipped_a, s2.rebuild_a);
    s3_b       <= lookup(word_b, s2.color_b, s2.clipped_b, s2.rebuild_b);
    s3.last    <= s2.last;
    s3.user    <= s2.user;
    s3.color_a <= s2.color_a;
    s3.color_b <= s2.color_b;
  end

  // Form stage 4 partial products
  typedef struct packed {
    logic [1:0]  ref_channel;
    logic [1:0]  fill;
    logic [17:0] first_low;
    logic [16:0] first_high;
    logic [17:0] second_low;
    logic [16:0] second_high;
  } partial_t;

  function automatic partial_t multiply_partial(input lookup_t entry);
    partial_t result;
    result.ref_channel   = entry.ref_channel;
    result.fill        = entry.fill;
    result.first_low   = {8'd0, entry.value} * {10'd0, entry.ratio_first[7:0]};
    result.first_high  = {7'd0, entry.value} * {10'd0, entry.ratio_first[14:8]};
    result.second_low  = {8'd0, entry.value} * {10'd0, entry.ratio_second[7:0]};
    result.second_high = {7'd0, entry.value} * {10'd0, entry.ratio_second[14:8]};
    return result;
  endfunction

  partial_t s4_a;
  partial_t s4_b;
  carry_t   s4;

  always_ff @(posedge fill_clk) begin
    s4_a <= multiply_partial(s3_a);
    s4_b <= multiply_partial(s3_b);
    s4   <= s3;
  end

  // Sum the products in stage 5, dropping the ten bits below the rounding bit.
  typedef struct packed {
    logic [1:0]  ref_channel;
    logic [1:0]  fill;
    logic [14:0] first;
    logic [14:0] second;
  } product_t;

  function automatic product_t multiply_sum(input partial_t entry);
    product_t result;
    result.ref_channel = entry.ref_channel;
    result.fill      = entry.fill;
    result.first     = 15'(({7'd0, entry.first_low} + {entry.first_high, 8'd0}) >> 10);
    result.second    = 15'(({7'd0, entry.second_low} + {entry.second_high, 8'd0}) >> 10);
    return result;
  endfunction

  product_t s5_a;
  product_t s5_b;
  carry_t   s5;

  always_ff @(posedge fill_clk) begin
    s5_a <= multiply_sum(s4_a);
    s5_b <= multiply_sum(s4_b);
    s5   <= s4;
  end

  // Round in stage 6, keep at least the input value and saturate at 4095.
  function automatic logic [11:0] fill_channel(input logic [9:0] color, input logic [14:0] product,
                                               input logic enable);
    logic [14:0] rounded;
    rounded = 15'(({1'b0, product} + 16'd1) >> 1);
    if (!enable) begin
      fill_channel = {2'b00, color};
    end else if (rounded > 15'd4095) begin
      fill_channel = 12'hfff;
    end else if (rounded[11:0] > {2'b00, color}) begin
      fill_channel = rounded[11:0];
    end else begin
      fill_channel = {2'b00, color};
    end
  endfunction

  function automatic logic [35:0] fill_pixel(input product_t entry, input logic [29:0] color);
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    red   = {2'b00, color[29:20]};
    green = {2'b00, color[19:10]};
    blue  = {2'b00, color[9:0]};
    case (entry.ref_channel)
      REF_RED: begin
        green = fill_channel(color[19:10], entry.first, entry.fill[1]);
        blue  = fill_channel(color[9:0], entry.second, entry.fill[0]);
      end
      REF_GREEN: begin
        red  = fill_channel(color[29:20], entry.first, entry.fill[1]);
        blue = fill_channel(color[9:0], entry.second, entry.fill[0]);
      end
      REF_BLUE: begin
        red   = fill_channel(color[29:20], entry.first, entry.fill[1]);
        green = fill_channel(color[19:10], entry.second, entry.fill[0]);
      end
      default: begin
      end
    endcase
    return {red, green, blue};
  endfunction

  logic [71:0] s6_data;
  logic        s6_last;
  logic        s6_user;

  always_ff @(posedge fill_clk) begin
    s6_data <= {fill_pixel(s5_b, s5.color_b), fill_pixel(s5_a, s5.color_a)};
    s6_last <= s5.last;
    s6_user <= s5.user;
  end

  // Queue the output beats
  localparam int SPARE_DEPTH = FIFO_DEPTH - 1;

  logic [SPARE_DEPTH-1:0][73:0] spare;
  logic [3:0]  spare_count;
  logic [3:0]  spare_read;
  logic [3:0]  spare_write;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic [73:0] head_next;
  logic        spare_push;
  logic        spare_pop;
  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;

  assign pop        = m_rgb_tvalid && m_rgb_tready;
  assign head_free  = !m_rgb_tvalid || m_rgb_tready;
  assign spare_pop  = head_free && (spare_count != 4'd0);
  assign spare_push = s6_valid && !(head_free && (spare_count == 4'd0));
  assign head_load  = (spare_count != 4'd0) || s6_valid;
  assign head_next  = (spare_count != 4'd0) ? spare[spare_read] : {s6_user, s6_last, s6_data};

  function automatic logic [3:0] wrap(input logic [3:0] index);
    wrap = (index == 4'(SPARE_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // Reset the sideband and load it only with a beat, so that it is never unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_rgb_tvalid <= 1'b0;
      m_rgb_tlast  <= 1'b0;
      m_rgb_tuser  <= 1'b0;
      spare_count  <= 4'd0;
      spare_read   <= 4'd0;
      spare_write  <= 4'd0;
    end else begin
      if (head_free) begin
        m_rgb_tvalid <= head_load;
      end
      if (head_free && head_load) begin
        m_rgb_tlast <= head_next[72];
        m_rgb_tuser <= head_next[73];
      end
      if (spare_push) begin
        spare_write <= wrap(spare_write);
      end
      if (spare_pop) begin
        spare_read <= wrap(spare_read);
      end
      spare_count <= spare_count + {3'd0, spare_push} - {3'd0, spare_pop};
    end
  end

  // Clock the output data only while the register is free, so that the late m_rgb_tready
  // reaches one gate enable instead of the load enables of all 72 data registers.
  logic head_clk;

  hlr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    m_rgb_tdata <= head_next[71:0];
  end

  // Write every beat of stage 6 at the write index, so that only the index depends on
  // m_rgb_tready. The entry is free because a beat in stage 6 leaves at most eight others
  // in the nine spare entries.
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      spare[spare_write] <= {s6_user, s6_last, s6_data};
    end
  end

  // Raise ready only with room for one more beat and no frame start in the input register.
  logic in_valid_next;
  logic in_user_next;

  assign in_flight_next = in_flight + {3'd0, accept} - {3'd0, pop};
  assign in_valid_next  = accept || (in_valid && !advance);
  assign in_user_next   = accept ? s_rpl_tuser : in_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight    <= 4'd0;
      s_rpl_tready <= 1'b0;
    end else begin
      in_flight    <= in_flight_next;
      s_rpl_tready <= cfg_ready && (in_flight_next < 4'(FIFO_DEPTH)) && !(in_valid_next && in_user_next);
    end
  end

  // Check the invariants
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) in_flight <= 4'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !s6_valid || (spare_count < 4'(SPARE_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !accept || !in_valid || advance);

  // A frame start always follows the release of its bank by a cycle or more, so the
  // ready flag it waits for is never the stale one of a bank just released.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(in_valid && in_user && frame_done) || (frame_done_parity != next_parity));
  /* verilator lint_on SYNCASYNCNET */

endmodule
