// Label resolver

module hlr_resolver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              frame_start,
  input  logic              frame_start_parity,
  input  logic              frame_end,
  input  logic              frame_end_parity,
  input  logic [9:0]        frame_clip_level,
  input  logic [10:0]       frame_width,
  input  logic [10:0]       frame_height,
  input  logic [3:0]        frame_min_samples,
  input  logic              frame_rebuild_en,
  input  logic              frame_label_count_valid,
  input  logic              frame_label_count_parity,
  input  logic [9:0]        frame_label_count,
  input  logic              merge_frame_done,
  input  logic              merge_frame_done_parity,
  input  logic              stats_frame_done,
  input  logic              stats_frame_done_parity,
  output logic [1:0]        bank_free,

  output logic              active,
  output logic              parity,
  output logic              rt_parity,
  output logic              eq_enable,
  output logic              eq_write,
  output logic [8:0]        eq_addr,
  output logic [15:0]       eq_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       eq0_rdata,
  input  logic [15:0]       eq1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              st_enable,
  output logic              st_write,
  output logic [8:0]        st_addr,
  output logic [63:0]       st_wdata,
  input  logic [63:0]       st0_rdata,
  input  logic [63:0]       st1_rdata,
  output logic              rt_active,
  output logic              rt_enable,
  output logic              rt_write,
  output logic [8:0]        rt_addr,
  output logic [31:0]       rt_wdata,
  input  logic [31:0]       ratio_a0_rdata,
  input  logic [31:0]       ratio_a1_rdata,

  output logic [1:0]        ratio_bank_ready,
  output logic [1:0][9:0]   bank_clip_level,
  output logic [1:0][10:0]  bank_width,
  output logic [1:0][10:0]  bank_height,
  output logic [1:0][9:0]   bank_label_count,
  output logic [1:0]        bank_rebuild_en,
  input  logic              p2_frame_done,
  input  logic              p2_frame_done_parity,
  output logic              ev_resolve_done,
  output logic [15:0]       resolve_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    FLAT_START,
    FLAT_PARENT,
    FLAT_ROOT,
    FLAT_MISS_READ,
    FLAT_MISS_LOAD,
    FLAT_FLUSH,
    DIV_ENTRY,
    DIV_CHILD,
    DIV_COPY,
    DIV_DRAIN
  } state_t;

  localparam logic [1:0] REF_RED   = 2'd1;
  localparam logic [1:0] REF_GREEN = 2'd2;
  localparam logic [1:0] REF_BLUE  = 2'd3;

  // Frame bookkeeping per parity
  logic [1:0]       frame_ended;
  logic [1:0]       merge_done;
  logic [1:0]       stats_done;
  logic [1:0][9:0]  frame_clip;
  logic [1:0][10:0] frame_columns;
  logic [1:0][10:0] frame_lines;
  logic [1:0][3:0]  frame_samples;
  logic [1:0]       frame_rebuild;
  logic [1:0][9:0]  frame_labels;

  logic        start;
  logic        finish;
  logic [15:0] cycle_count;

  // Keep a copy of the resolved parity for each group of selects, so that none drives a deep
  // buffer tree. The groups are the bookkeeping, the parent read, each half of the entry read,
  // the bank selects of the top and the ratio side. Each copy toggles from itself, so that
  // synthesis does not merge them. One copy for the whole 64-bit entry select drove 158 fF
  // from an x1 flop and took 1.0 ns at the slow corner.
  logic resolve_parity;
  logic parent_parity;
  logic entry_parity_low;
  logic entry_parity_high;

  assign start = !active && frame_ended[resolve_parity] && merge_done[resolve_parity]
                 && stats_done[resolve_parity] && !ratio_bank_ready[resolve_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free         <= 2'b11;
      frame_ended       <= 2'b00;
      merge_done        <= 2'b00;
      stats_done        <= 2'b00;
      ratio_bank_ready  <= 2'b00;
      resolve_parity    <= 1'b0;
      parent_parity     <= 1'b0;
      entry_parity_low  <= 1'b0;
      entry_parity_high <= 1'b0;
      parity            <= 1'b0;
      rt_parity         <= 1'b0;
      ev_resolve_done   <= 1'b0;
      resolve_cycles    <= 16'd0;
    end else begin
      ev_resolve_done <= finish;
      if (frame_start) begin
        bank_free[frame_start_parity] <= 1'b0;
      end
      if (frame_end) begin
        frame_ended[frame_end_parity] <= 1'b1;
      end
      if (merge_frame_done) begin
        merge_done[merge_frame_done_parity] <= 1'b1;
      end
      if (stats_frame_done) begin
        stats_done[stats_frame_done_parity] <= 1'b1;
      end
      if (p2_frame_done) begin
        ratio_bank_ready[p2_frame_done_parity] <= 1'b0;
      end
      if (finish) begin
        bank_free[resolve_parity]        <= 1'b1;
        frame_ended[resolve_parity]      <= 1'b0;
        merge_done[resolve_parity]       <= 1'b0;
        stats_done[resolve_parity]       <= 1'b0;
        ratio_bank_ready[resolve_parity] <= 1'b1;
        resolve_parity                   <= !resolve_parity;
        parent_parity                    <= !parent_parity;
        entry_parity_low                 <= !entry_parity_low;
        entry_parity_high                <= !entry_parity_high;
        parity                           <= !parity;
        rt_parity                        <= !rt_parity;
        resolve_cycles                   <= cycle_count;
      end
    end
  end

  // Store the frame settings
  always_ff @(posedge clk) begin
    if (frame_end) begin
      frame_clip[frame_end_parity]    <= frame_clip_level;
      frame_columns[frame_end_parity] <= frame_width;
      frame_lines[frame_end_parity]   <= frame_height;
      frame_samples[frame_end_parity] <= frame_min_samples;
      frame_rebuild[frame_end_parity] <= frame_rebuild_en;
    end
    if (frame_label_count_valid) begin
      frame_labels[frame_label_count_parity] <= frame_label_count;
    end
  end

  // Hand settings to pass 2
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (finish && (resolve_parity == 1'(bank))) begin
        bank_clip_level[bank]  <= frame_clip[bank];
        bank_width[bank]       <= frame_columns[bank];
        bank_height[bank]      <= frame_lines[bank];
        bank_label_count[bank] <= frame_labels[bank];
        bank_rebuild_en[bank]  <= frame_rebuild[bank];
      end
    end
  end

  // Gate the working registers and the divider. The gate is open in reset too, so that a
  // simulation whose reset starts low, with no falling edge, still clocks in the reset values.
  logic work_clk;

  hlr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // Working registers
  state_t      state;
  logic [1:0]  wait_count;
  logic [9:0]  label;
  logic        acc_valid;
  logic [8:0]  acc_label;
  logic [63:0] acc;
  logic [63:0] child;
  logic [8:0]  root_label;
  logic        fold_a_valid;
  logic        fold_b_valid;
  logic        fold_c_valid;
  logic        div_busy;
  logic [8:0]  div_label;
  logic [1:0]  div_ref;

  logic [9:0]  label_count;
  logic [3:0]  min_samples;
  logic [8:0]  label_low;
  logic [8:0]  next_label;
  logic        last_label;

  assign label_count = frame_labels[resolve_parity];
  assign min_samples = frame_samples[resolve_parity];
  assign label_low   = label[8:0];
  assign next_label  = label_low + 9'd1;
  assign last_label  = (label == label_count);

  // Select the bank read data
  logic [8:0]  eq_parent;
  logic [63:0] st_entry;
  logic [31:0] rt_word;

  assign eq_parent = parent_parity ? eq1_rdata[8:0] : eq0_rdata[8:0];
  assign st_entry  = {entry_parity_high ? st1_rdata[63:32] : st0_rdata[63:32],
                       entry_parity_low ? st1_rdata[31:0] : st0_rdata[31:0]};
  assign rt_word   = rt_parity ? ratio_a1_rdata : ratio_a0_rdata;

  // Decode the channels of an entry
  // A channel word holds a 5-bit code over a 15-bit fraction. It stands for M * 2^s, with M
  // the fraction behind a hidden bit that is set for every code above 0, and s the code less one.
  function automatic logic [4:0] channel_shift(input logic [19:0] channel);
    return (channel[19:15] == 5'd0) ? 5'd0 : channel[19:15] - 5'd1;
  endfunction

  function automatic logic [15:0] channel_mantissa(input logic [19:0] channel);
    return {channel[19:15] != 5'd0, channel[14:0]};
  endfunction

  // Pick the reference channel
  logic [3:0]  entry_count;
  logic [19:0] entry_red;
  logic [19:0] entry_green;
  logic [19:0] entry_blue;
  logic        ref_is_green;
  logic        ref_is_red;
  logic [1:0]  entry_ref;
  logic [19:0] entry_reference;
  logic [19:0] entry_first;
  logic [19:0] entry_second;
  logic        entry_zero;

  assign entry_count = st_entry[63:60];
  assign entry_red   = st_entry[59:40];
  assign entry_green = st_entry[39:20];
  assign entry_blue  = st_entry[19:0];

  // Compare channel words directly, since their order is the order of the values they stand for.
  assign ref_is_green    = (entry_green <= entry_red) && (entry_green <= entry_blue);
  assign ref_is_red      = !ref_is_green && (entry_red <= entry_blue);
  assign entry_ref       = ref_is_green ? REF_GREEN : (ref_is_red ? REF_RED : REF_BLUE);
  assign entry_reference = ref_is_green ? entry_green : (ref_is_red ? entry_red : entry_blue);
  assign entry_first     = ref_is_red ? entry_green : entry_red;
  assign entry_second    = (ref_is_green || ref_is_red) ? entry_blue : entry_green;

  // Test every channel for zero, since the smallest is zero exactly when any is.
  assign entry_zero = (entry_count < min_samples) || (entry_red == 20'd0) || (entry_green == 20'd0)
                      || (entry_blue == 20'd0);

  // Scale the numerators to the reference
  // A channel is never below the reference, and one whose shift is 5 or more above it is at
  // least 16 times the reference, so its ratio saturates.
  logic [4:0]  gap_first;
  logic [4:0]  gap_second;
  logic        saturate_first;
  logic        saturate_second;
  logic [19:0] numerator_first;
  logic [19:0] numerator_second;

  assign gap_first        = channel_shift(entry_first) - channel_shift(entry_reference);
  assign gap_second       = channel_shift(entry_second) - channel_shift(entry_reference);
  assign saturate_first   = (gap_first > 5'd4);
  assign saturate_second  = (gap_second > 5'd4);
  assign numerator_first  = {4'd0, channel_mantissa(entry_first)} << gap_first[2:0];
  assign numerator_second = {4'd0, channel_mantissa(entry_second)} << gap_second[2:0];

  // Divide by the reference
  logic        div_start;
  logic        div_done;
  logic [14:0] quotient_first;
  logic [14:0] quotient_second;

  hlr_divider u_divider (
    .clk              (work_clk),
    .rst_n            (rst_n),
    .start            (div_start),
    .numerator_first  (numerator_first),
    .numerator_second (numerator_second),
    .saturate_first   (saturate_first),
    .saturate_second  (saturate_second),
    .denominator      (channel_mantissa(entry_reference)),
    .done             (div_done),
    .quotient_first   (quotient_first),
    .quotient_second  (quotient_second)
  );

  // Compute the next state
  state_t      state_next;
  logic [1:0]  wait_next;
  logic [9:0]  label_next;
  logic        acc_valid_next;
  logic        acc_load;
  logic        child_load;
  logic        root_load;
  logic        fold_go;
  logic        div_busy_next;
  logic        eq_read_next;
  logic        eq_write_next;
  logic [8:0]  eq_addr_next;
  logic        st_read_next;
  logic        st_write_next;
  logic [8:0]  st_addr_next;
  logic        rt_read_next;
  logic        rt_write_next;
  logic [8:0]  rt_addr_next;
  logic [31:0] rt_wdata_next;
  logic        entry_is_root;
  logic        acc_hit;
  logic        child_blocked;

  assign entry_is_root = (eq_parent == label_low);
  assign acc_hit       = acc_valid && (eq_parent == acc_label);
  assign child_blocked = div_done || (div_busy && (div_label == root_label));

  always_comb begin
    state_next     = state;
    wait_next      = (wait_count != 2'd0) ? wait_count - 2'd1 : 2'd0;
    label_next     = label;
    acc_valid_next = acc_valid;
    acc_load       = 1'b0;
    child_load     = 1'b0;
    root_load      = 1'b0;
    fold_go        = 1'b0;
    div_start      = 1'b0;
    div_busy_next  = div_busy;
    finish         = 1'b0;
    eq_read_next   = 1'b0;
    eq_write_next  = 1'b0;
    eq_addr_next   = label_low;
    st_read_next   = 1'b0;
    st_write_next  = 1'b0;
    st_addr_next   = label_low;
    rt_read_next   = 1'b0;
    rt_write_next  = 1'b0;
    rt_addr_next   = label_low;
    rt_wdata_next  = rt_word;

    // Write finished ratios first
    if (div_done) begin
      rt_write_next = 1'b1;
      rt_addr_next  = div_label;
      rt_wdata_next = {div_ref, quotient_first, quotient_second};
      div_busy_next = 1'b0;
    end

    if (wait_count == 2'd0) begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state_next     = FLAT_START;
            label_next     = 10'd1;
            acc_valid_next = 1'b0;
          end
        end

        FLAT_START: begin
          if (label_count == 10'd0) begin
            state_next = DIV_DRAIN;
          end else begin
            eq_read_next = 1'b1;
            st_read_next = 1'b1;
            state_next   = FLAT_PARENT;
            wait_next    = 2'd2;
          end
        end

        // A parent equal to the cached root is a root, so its child folds at once.
        FLAT_PARENT: begin
          if (!entry_is_root && !acc_hit) begin
            eq_read_next = 1'b1;
            eq_addr_next = eq_parent;
            state_next   = FLAT_ROOT;
            wait_next    = 2'd2;
          end else begin
            child_load = !entry_is_root;
            fold_go    = !entry_is_root;
            label_next = label + 10'd1;
            if (last_label) begin
              state_next = FLAT_FLUSH;
            end else begin
              eq_read_next = 1'b1;
              eq_addr_next = next_label;
              st_read_next = 1'b1;
              st_addr_next = next_label;
              wait_next    = 2'd2;
            end
          end
        end

        FLAT_ROOT: begin
          eq_write_next = 1'b1;
          child_load    = 1'b1;
          root_load     = 1'b1;
          if (acc_hit) begin
            fold_go    = 1'b1;
            label_next = label + 10'd1;
            if (last_label) begin
              state_next = FLAT_FLUSH;
            end else begin
              state_next = FLAT_START;
            end
          end else begin
            st_write_next = acc_valid;
            st_addr_next  = acc_label;
            state_next    = FLAT_MISS_READ;
          end
        end

        FLAT_MISS_READ: begin
          st_read_next = 1'b1;
          st_addr_next = root_label;
          state_next   = FLAT_MISS_LOAD;
          wait_next    = 2'd2;
        end

        FLAT_MISS_LOAD: begin
          acc_load       = 1'b1;
          acc_valid_next = 1'b1;
          fold_go        = 1'b1;
          label_next     = label + 10'd1;
          if (last_label) begin
            state_next = FLAT_FLUSH;
          end else begin
            eq_read_next = 1'b1;
            eq_addr_next = next_label;
            st_read_next = 1'b1;
            st_addr_next = next_label;
            state_next   = FLAT_PARENT;
            wait_next    = 2'd2;
          end
        end

        // Write the cached root back once the last fold has landed.
        FLAT_FLUSH: begin
          if (!fold_a_valid && !fold_b_valid && !fold_c_valid) begin
            label_next = 10'd1;
            if (acc_valid) begin
              st_write_next  = 1'b1;
              st_addr_next   = acc_label;
              acc_valid_next = 1'b0;
            end else begin
              eq_read_next = 1'b1;
              eq_addr_next = 9'd1;
              st_read_next = 1'b1;
              st_addr_next = 9'd1;
              state_next   = DIV_ENTRY;
              wait_next    = 2'd2;
            end
          end
        end

        // Both the parent and the statistics of the label are read, so a root goes
        // straight to the divider.
        DIV_ENTRY: begin
          if (!entry_is_root) begin
            root_load  = 1'b1;
            state_next = DIV_CHILD;
          end else if (entry_zero ? !div_done : (!div_busy || div_done)) begin
            if (entry_zero) begin
              rt_write_next = 1'b1;
              rt_addr_next  = label_low;
              rt_wdata_next = 32'd0;
            end else begin
              div_start     = 1'b1;
              div_busy_next = 1'b1;
            end
            label_next = label + 10'd1;
            if (last_label) begin
              state_next = DIV_DRAIN;
            end else begin
              eq_read_next = 1'b1;
              eq_addr_next = next_label;
              st_read_next = 1'b1;
              st_addr_next = next_label;
              wait_next    = 2'd2;
            end
          end
        end

        // A child of the root in the divider waits for its word.
        DIV_CHILD: begin
          if (!child_blocked) begin
            rt_read_next = 1'b1;
            rt_addr_next = root_label;
            state_next   = DIV_COPY;
            wait_next    = 2'd2;
          end
        end

        DIV_COPY: begin
          if (!div_done) begin
            rt_write_next = 1'b1;
            rt_addr_next  = label_low;
            rt_wdata_next = rt_word;
            label_next    = label + 10'd1;
            if (last_label) begin
              state_next = DIV_DRAIN;
            end else begin
              eq_read_next = 1'b1;
              eq_addr_next = next_label;
              st_read_next = 1'b1;
              st_addr_next = next_label;
              state_next   = DIV_ENTRY;
              wait_next    = 2'd2;
            end
          end
        end

        DIV_DRAIN: begin
          if (!div_busy) begin
            finish     = 1'b1;
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  // Sequencer and request registers
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= 2'd0;
      active       <= 1'b0;
      label        <= 10'd0;
      acc_valid    <= 1'b0;
      fold_a_valid <= 1'b0;
      fold_b_valid <= 1'b0;
      fold_c_valid <= 1'b0;
      div_busy     <= 1'b0;
      eq_enable    <= 1'b0;
      eq_write     <= 1'b0;
      st_enable    <= 1'b0;
      st_write     <= 1'b0;
      rt_enable    <= 1'b0;
      rt_write     <= 1'b0;
      cycle_count  <= 16'd0;
    end else begin
      state        <= state_next;
      wait_count   <= wait_next;
      label        <= label_next;
      acc_valid    <= acc_valid_next;
      fold_a_valid <= fold_go;
      fold_b_valid <= fold_a_valid;
      fold_c_valid <= fold_b_valid;
      div_busy     <= div_busy_next;
      eq_enable    <= eq_read_next || eq_write_next;
      eq_write     <= eq_write_next;
      st_enable    <= st_read_next || st_write_next;
      st_write     <= st_write_next;
      rt_enable    <= rt_read_next || rt_write_next;
      rt_write     <= rt_write_next;
      if (start) begin
        active      <= 1'b1;
        cycle_count <= 16'd1;
      end else if (finish) begin
        active <= 1'b0;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    eq_addr  <= eq_addr_next;
    st_addr  <= st_addr_next;
    rt_addr  <= rt_addr_next;
    rt_wdata <= rt_wdata_next;
    if (root_load) begin
      root_label <= eq_parent;
    end
    if (child_load) begin
      child <= st_entry;
    end
    if (div_start) begin
      div_label <= label_low;
      div_ref   <= entry_ref;
    end
  end

  assign rt_active = active;
  assign eq_wdata  = {7'd0, root_label};

  // Step the fold dither once per fold, from the seed at each start
  localparam logic [31:0] DITHER_SEED = 32'h6d2b_79f5;

  function automatic logic [31:0] xorshift(input logic [31:0] current);
    logic [31:0] value;
    value = current ^ (current << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] fold_dither;

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_dither <= DITHER_SEED;
    end else if (start) begin
      fold_dither <= DITHER_SEED;
    end else if (fold_a_valid) begin
      fold_dither <= xorshift(fold_dither);
    end
  end

  // Align in fold stage A
  // Each channel aligns the operand with the smaller shift to the larger one. The carry of
  // align() is the carry into bit k of the mantissa plus the low 16 dither bits, where k is
  // the gap, and it becomes the carry-in of the addition in stage B.
  logic [4:0]       count_sum;
  logic [3:0]       align_count;
  logic             align_noise;
  logic [2:0][4:0]  align_shift;
  logic [2:0][15:0] align_large;
  logic [2:0][15:0] align_small;
  logic [2:0]       align_carry;

  assign count_sum = {1'b0, acc[63:60]} + {1'b0, child[63:60]};

  always_ff @(posedge work_clk) begin
    if (fold_a_valid) begin
      align_count <= count_sum[4] ? 4'd15 : count_sum[3:0];
      align_noise <= fold_dither[31];
      for (int channel = 0; channel < 3; channel++) begin
        logic [19:0] acc_channel;
        logic [19:0] child_channel;
        logic        acc_larger;
        logic [15:0] lesser;
        logic [4:0]  gap;
        logic [16:0] carries;
        acc_channel   = acc[40 - 20 * channel +: 20];
        child_channel = child[40 - 20 * channel +: 20];
        acc_larger    = (channel_shift(acc_channel) >= channel_shift(child_channel));
        gap           = acc_larger ? channel_shift(acc_channel) - channel_shift(child_channel)
                                   : channel_shift(child_channel) - channel_shift(acc_channel);
        lesser         = acc_larger ? channel_mantissa(child_channel) : channel_mantissa(acc_channel);
        carries       = ({1'b0, lesser} + {1'b0, fold_dither[15:0]}) ^ {1'b0, lesser} ^ {1'b0, fold_dither[15:0]};
        align_shift[channel] <= acc_larger ? channel_shift(acc_channel) : channel_shift(child_channel);
        align_large[channel] <= acc_larger ? channel_mantissa(acc_channel) : channel_mantissa(child_channel);
        align_small[channel] <= (gap > 5'd16) ? 16'd0 : lesser >> gap;
        align_carry[channel] <= (gap > 5'd16) ? 1'b0 : carries[gap];
      end
    end
  end

  // Add in fold stage B
  logic [3:0]       sum_count;
  logic             sum_noise;
  logic [2:0][4:0]  sum_shift;
  logic [2:0][16:0] sum_mantissa;

  always_ff @(posedge work_clk) begin
    if (fold_b_valid) begin
      sum_count <= align_count;
      sum_noise <= align_noise;
      sum_shift <= align_shift;
      for (int channel = 0; channel < 3; channel++) begin
        sum_mantissa[channel] <= {1'b0, align_large[channel]} + {1'b0, align_small[channel]}
                                 + {16'd0, align_carry[channel]};
      end
    end
  end

  // Normalize in fold stage C
  // A sum that reaches 2^16 is halved with the top dither bit added, and the code is the shift
  // plus one, or 0 for a sum below 2^15 at shift 0.
  logic [2:0][19:0] normal_channel;

  for (genvar channel = 0; channel < 3; channel++) begin : g_normal
    logic [16:0] halved;
    assign halved = 17'((sum_mantissa[channel] + {16'd0, sum_noise}) >> 1);
    assign normal_channel[channel] = sum_mantissa[channel][16] ? {sum_shift[channel] + 5'd2, halved[14:0]}
                                   : (sum_mantissa[channel][15] ? {sum_shift[channel] + 5'd1, sum_mantissa[channel][14:0]}
                                                                : {5'd0, sum_mantissa[channel][14:0]});
  end

  always_ff @(posedge work_clk) begin
    if (acc_load) begin
      acc       <= st_entry;
      acc_label <= root_label;
    end else if (fold_c_valid) begin
      acc <= {sum_count, normal_channel[0], normal_channel[1], normal_channel[2]};
    end
  end

  assign st_wdata = acc;

  // Check the invariants
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(rt_enable && rt_write) || !ratio_bank_ready[resolve_parity]);
  assert property (@(posedge clk) disable iff (!rst_n) !active || !bank_free[resolve_parity]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !active || ((parent_parity == resolve_parity) && (entry_parity_low == resolve_parity)
                               && (entry_parity_high == resolve_parity)
                               && (parity == resolve_parity) && (rt_parity == resolve_parity)));
  assert property (@(posedge clk) disable iff (!rst_n) !frame_start || bank_free[frame_start_parity]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !fold_c_valid || ((normal_channel[0][19:15] <= 5'd17) && (normal_channel[1][19:15] <= 5'd17)
                                     && (normal_channel[2][19:15] <= 5'd17)));
  assert property (@(posedge clk) disable iff (!rst_n) !(acc_load && fold_c_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
