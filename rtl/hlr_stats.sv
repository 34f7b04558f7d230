// Border accumulator

module hlr_stats (
  input  logic             clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,

  input  logic             sb_valid,
  input  logic             sb_parity,
  input  logic             sb_eof,
  input  logic             sb_alloc_valid,
  input  logic [8:0]       sb_alloc_label,
  input  logic [1:0]       sb_update_valid,
  input  logic [1:0][8:0]  sb_update_label,
  input  logic [1:0][12:0] sb_update_red,
  input  logic [1:0][12:0] sb_update_green,
  input  logic [1:0][12:0] sb_update_blue,
  input  logic [1:0][3:0]  sb_update_count,
  output logic             pop,

  output logic             st_enable,
  output logic             st_write,
  output logic             st_bank,
  output logic [8:0]       st_addr,
  output logic [63:0]      st_wdata,
  input  logic [63:0]      st0_rdata,
  input  logic [63:0]      st1_rdata,

  output logic             frame_done,
  output logic             frame_done_parity
);

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    ITEM_ALLOC,
    ITEM_UPDATE,
    ITEM_EOF
  } item_t;

  typedef enum logic {
    STEP_START,
    STEP_WRITE_BACK
  } step_t;

  // Table word: count 63:60, then red, green and blue, each a 5-bit code and a 15-bit fraction
  typedef struct packed {
    logic [3:0]  count;
    logic [19:0] red;
    logic [19:0] green;
    logic [19:0] blue;
  } entry_t;

  localparam logic [31:0] DITHER_SEED = 32'h6d2b_79f5;

  // Bundle queue
  logic [DEPTH-1:0]  slot_busy;
  logic [DEPTH-1:0]  slot_parity;
  logic [DEPTH-1:0]  slot_eof;
  logic [DEPTH-1:0]  slot_alloc;
  logic [8:0]        slot_alloc_label [DEPTH];
  logic [1:0]        slot_update [DEPTH];
  logic [1:0][8:0]   slot_label [DEPTH];
  logic [1:0][12:0]  slot_red [DEPTH];
  logic [1:0][12:0]  slot_green [DEPTH];
  logic [1:0][12:0]  slot_blue [DEPTH];
  logic [1:0][3:0]   slot_count [DEPTH];
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [3:0]        head_taken;
  logic [3:0]        head_items;
  logic [3:0]        head_pick;
  logic              head_take;
  logic              head_free;
  logic              head_pick_update1;

  // Lookup stage
  logic              l_valid;
  item_t             l_type;
  logic              l_parity;
  logic [8:0]        l_label;
  logic [12:0]       l_red;
  logic [12:0]       l_green;
  logic [12:0]       l_blue;
  logic [3:0]        l_count;
  logic              l_go;
  logic [3:0]        l_hit_way;

  // Execute stage
  logic              x_valid;
  item_t             x_type;
  step_t             x_step;
  logic              x_parity;
  logic [8:0]        x_label;
  logic [12:0]       x_red;
  logic [12:0]       x_green;
  logic [12:0]       x_blue;
  logic [3:0]        x_count;
  logic              x_hit;
  logic [3:0]        x_way;
  logic              x_done;
  logic              x_read;
  logic              x_write_back;
  logic              x_hit_update;
  logic              x_alloc;
  logic              x_update;
  logic              x_eof;

  // Fill stage
  logic              f_valid;
  logic [3:0]        f_way;

  // Entry cache
  logic              cache_clk;
  logic              cache_enable;
  logic [3:0]        cache_valid;
  logic [3:0][8:0]   cache_label;
  entry_t [3:0]      cache_entry;
  logic [3:0][1:0]   cache_rank;
  logic [3:0]        oldest_way;
  logic [3:0]        second_way;
  logic [3:0]        victim_way;
  logic [3:0]        flush_way;
  logic [3:0]        spill_way;
  logic [3:0]        touch_way;
  logic [1:0]        touch_rank;
  logic [3:0]        new_way;
  logic [3:0]        effective_valid;
  logic [3:0][8:0]   effective_label;

  // Update arithmetic
  logic [1:0]        read_select;
  logic [1:0]        read_select_code;
  logic [3:0]        held_way;
  logic [3:0]        write_way;
  logic [3:0]        clear_way;
  entry_t            held;
  entry_t            held_cached;
  logic [12:0]       arith_red;
  logic [12:0]       arith_green;
  logic [12:0]       arith_blue;
  logic [3:0]        arith_count;
  logic [17:0]       arith_carry_red;
  logic [17:0]       arith_carry_green;
  logic [17:0]       arith_carry_blue;
  logic [12:0]       next_red;
  logic [12:0]       next_green;
  logic [12:0]       next_blue;
  logic [31:0]       dither;
  logic [31:0]       dither_stepped;
  logic [31:0]       dither_next;
  logic              dither_step;
  logic [63:0]       read_word;
  logic [14:0]       read_code;
  entry_t            operand;
  entry_t            updated;
  entry_t            spill;
  logic              spill_valid;
  logic [8:0]        spill_label;
  logic [4:0]        count_sum;

  // ---------------------------------------------------------------- bundle queue

  // Write the tail slot
  always_ff @(posedge clk) begin
    if (sb_valid) begin
      slot_parity[tail]      <= sb_parity;
      slot_eof[tail]         <= sb_eof;
      slot_alloc[tail]       <= sb_alloc_valid;
      slot_alloc_label[tail] <= sb_alloc_label;
      slot_update[tail]      <= sb_update_valid;
      slot_label[tail]       <= sb_update_label;
      slot_red[tail]         <= sb_update_red;
      slot_green[tail]       <= sb_update_green;
      slot_blue[tail]        <= sb_update_blue;
      slot_count[tail]       <= sb_update_count;
    end
  end

  // Take head items in order
  assign head_items = {slot_eof[head], slot_update[head], slot_alloc[head]} & ~head_taken;
  assign head_pick  = head_items & (~head_items + 4'd1);
  assign head_take  = slot_busy[head] && (head_items != 4'd0) && (!l_valid || l_go);
  assign head_free  = slot_busy[head] && ((head_items == 4'd0) || (head_take && (head_items == head_pick)));
  assign head_pick_update1 = head_pick[2];

  // Advance the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      head       <= '0;
      tail       <= '0;
      head_taken <= '0;
      pop        <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (sb_valid && (tail == 3'(i))) begin
          slot_busy[i] <= 1'b1;
        end else if (head_free && (head == 3'(i))) begin
          slot_busy[i] <= 1'b0;
        end
      end
      if (sb_valid) begin
        tail <= tail + 3'd1;
      end
      if (head_free) begin
        head       <= head + 3'd1;
        head_taken <= '0;
      end else if (head_take) begin
        head_taken <= head_taken | head_pick;
      end
      pop <= head_free;
    end
  end

  // ---------------------------------------------------------------- lookup

  // Load the lookup stage
  always_ff @(posedge clk) begin
    if (head_take) begin
      l_parity <= slot_parity[head];
      l_red    <= slot_red[head][head_pick_update1];
      l_green  <= slot_green[head][head_pick_update1];
      l_blue   <= slot_blue[head][head_pick_update1];
      l_count  <= slot_count[head][head_pick_update1];
      if (head_pick[0]) begin
        l_type  <= ITEM_ALLOC;
        l_label <= slot_alloc_label[head];
      end else if (head_pick[3]) begin
        l_type  <= ITEM_EOF;
        l_label <= slot_alloc_label[head];
      end else begin
        l_type  <= ITEM_UPDATE;
        l_label <= slot_label[head][head_pick_update1];
      end
    end
  end

  // Look up against the tags as they will be after this cycle's fill or allocation.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      effective_valid[i] = cache_valid[i] || new_way[i];
      effective_label[i] = new_way[i] ? x_label : cache_label[i];
      l_hit_way[i]       = effective_valid[i] && (effective_label[i] == l_label);
    end
  end

  assign l_go = l_valid && (!x_valid || x_done);

  // ---------------------------------------------------------------- execute

  // Decode the item
  assign x_alloc  = x_valid && (x_type == ITEM_ALLOC);
  assign x_update = x_valid && (x_type == ITEM_UPDATE);
  assign x_eof    = x_valid && (x_type == ITEM_EOF);

  // A hit, an allocation and the flush wait for a fill in progress, which owns the arithmetic
  // and the LRU order in that cycle. A miss can read meanwhile, so back-to-back misses take
  // two cycles each.
  assign x_read       = x_update && !x_hit && (x_step == STEP_START);
  assign x_write_back = x_valid && (x_step == STEP_WRITE_BACK);
  assign x_hit_update = x_update && x_hit && !f_valid;
  assign x_done       = x_hit_update || x_write_back || (x_alloc && !f_valid) ||
                        (x_eof && !f_valid && (cache_valid == 4'd0));

  // Pick the victim from the order after this cycle's fill. The fill makes its way the most
  // recent, so when it fills the oldest way the second oldest becomes the victim.
  for (genvar i = 0; i < 4; i++) begin : g_age
    assign oldest_way[i] = (cache_rank[i] == 2'd3);
    assign second_way[i] = (cache_rank[i] == 2'd2);
  end

  assign victim_way = (f_valid && ((f_way & oldest_way) != 4'd0)) ? second_way : oldest_way;

  // Pick the flush way
  always_comb begin
    flush_way = '0;
    for (int i = 3; i >= 0; i--) begin
      if (cache_valid[i]) begin
        flush_way = 4'(1 << i);
      end
    end
  end

  // Pick the spill way
  always_comb begin
    if (x_eof) begin
      spill_way = flush_way;
    end else if (x_alloc) begin
      spill_way = victim_way;
    end else begin
      spill_way = x_way;
    end
  end

  always_comb begin
    spill = '0;
    for (int i = 0; i < 4; i++) begin
      if (spill_way[i]) begin
        spill = spill | cache_entry[i];
      end
    end
  end

  // Find the touched rank
  always_comb begin
    touch_rank = '0;
    for (int i = 0; i < 4; i++) begin
      if (touch_way[i]) begin
        touch_rank = touch_rank | cache_rank[i];
      end
    end
  end

  assign new_way   = (x_alloc && !f_valid) ? victim_way : (x_write_back ? x_way : 4'd0);
  assign touch_way = f_valid ? f_way : (x_alloc ? victim_way : x_way);

  // Let a miss read first and write its victim back in the next cycle.
  always_comb begin
    spill_label = '0;
    for (int i = 0; i < 4; i++) begin
      if (spill_way[i]) begin
        spill_label = spill_label | cache_label[i];
      end
    end
  end

  assign spill_valid = (((x_alloc && !f_valid) || x_write_back) && ((spill_way & cache_valid) != 4'd0)) ||
                       (x_eof && !f_valid && (cache_valid != 4'd0));

  assign st_enable = x_read || spill_valid;
  assign st_write  = !x_read;
  assign st_bank   = x_parity;
  assign st_addr   = x_read ? x_label : spill_label;
  assign st_wdata  = spill;

  // ---------------------------------------------------------------- update arithmetic

  // Select the operand and the update one cycle ahead, so that the update loop starts from
  // registers. The fill stage takes the captured word of its bank, and a hit the held entry.
  assign held_way  = l_go ? l_hit_way : x_way;
  assign write_way = (x_hit_update ? x_way : 4'd0) | (f_valid ? f_way : 4'd0);
  assign clear_way = (x_alloc && !f_valid) ? victim_way : 4'd0;

  always_comb begin
    held_cached = '0;
    for (int i = 0; i < 4; i++) begin
      held_cached = held_cached | (cache_entry[i] & {$bits(entry_t){held_way[i]}});
    end
  end

  // Pick the update of the next arithmetic cycle
  always_comb begin
    if (l_go && !x_write_back) begin
      next_red   = l_red;
      next_green = l_green;
      next_blue  = l_blue;
    end else begin
      next_red   = x_red;
      next_green = x_green;
      next_blue  = x_blue;
    end
  end

  // Step the dither once per applied update
  // The word for the next update is the stepped one when an update is applied in this cycle,
  // and the seed after the end of a frame, so that each frame's rounding starts afresh.
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  assign dither_step    = x_hit_update || f_valid;
  assign dither_stepped = xorshift(dither);
  assign dither_next    = (x_eof && x_done) ? DITHER_SEED : (dither_step ? dither_stepped : dither);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= DITHER_SEED;
    end else begin
      dither <= dither_next;
    end
  end

  // Find the rounding carries of the next update
  // Bit k of the result is the carry that align() adds for the channel code k, that is the
  // carry into bit k - 1 of the update plus the dither. Codes 0 and 1 align by no bits.
  function automatic logic [17:0] code_carries(input logic [12:0] value, input logic [15:0] noise);
    logic [16:0] total;
    logic [16:0] carries;
    total   = {4'd0, value} + {1'b0, noise};
    carries = total ^ {4'd0, value} ^ {1'b0, noise};
    return {carries[16:1], 2'b00};
  endfunction

  always_ff @(posedge clk) begin
    read_select       <= x_write_back ? {x_parity, !x_parity} : 2'b00;
    arith_red         <= next_red;
    arith_green       <= next_green;
    arith_blue        <= next_blue;
    arith_count       <= (l_go && !x_write_back) ? l_count : x_count;
    arith_carry_red   <= code_carries(next_red, dither_next[15:0]);
    arith_carry_green <= code_carries(next_green, dither_next[15:0]);
    arith_carry_blue  <= code_carries(next_blue, dither_next[15:0]);
  end

  // Keep a select of the code fields of its own
  // The codes set the alignment shift at the head of the update path, and the full select
  // fans out to 128 gates. The copy resets asynchronously, which keeps synthesis from merging
  // it with the full select. Its value in reset is never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_code <= 2'b00;
    end else begin
      read_select_code <= x_write_back ? {x_parity, !x_parity} : 2'b00;
    end
  end

  // Form the operand
  always_comb begin
    read_word = (st0_rdata & {64{read_select[0]}}) | (st1_rdata & {64{read_select[1]}});
    read_code = ({st0_rdata[59:55], st0_rdata[39:35], st0_rdata[19:15]} & {15{read_select_code[0]}})
                | ({st1_rdata[59:55], st1_rdata[39:35], st1_rdata[19:15]} & {15{read_select_code[1]}});
    operand   = {read_word[63:60], read_code[14:10], read_word[54:40], read_code[9:5], read_word[34:20],
                 read_code[4:0], read_word[14:0]} | held;
  end

  // Add an update to one channel
  // The channel stands for M * 2^s, with M the fraction behind a hidden bit that is set for
  // every code above 0, and s the code less one. The update is aligned by s with the carry
  // from the dither, and a sum that reaches 2^16 is halved with the top dither bit added.
  function automatic logic [19:0] channel_add(input logic [19:0] channel, input logic [12:0] value,
                                              input logic [17:0] carries, input logic half_noise);
    logic [4:0]  code;
    logic [15:0] mantissa;
    logic [12:0] shifted;
    logic        carry;
    logic [16:0] total;
    logic [16:0] halved;
    code     = channel[19:15];
    mantissa = {code != 5'd0, channel[14:0]};
    shifted  = (code == 5'd0) ? value : 13'({value, 1'b0} >> code);
    carry    = carries[code];
    total    = {1'b0, mantissa} + {4'd0, shifted} + {16'd0, carry};
    halved   = ({1'b0, mantissa} + {4'd0, shifted} + {15'd0, carry && half_noise, carry ^ half_noise}) >> 1;
    if (code == 5'd0) begin
      return {4'd0, total[15], total[14:0]};
    end else if (total[16]) begin
      return {code + 5'd1, halved[14:0]};
    end
    return {code, total[14:0]};
  endfunction

  // Add the update
  assign count_sum = {1'b0, operand.count} + {1'b0, arith_count};

  always_comb begin
    updated.count = count_sum[4] ? 4'd15 : count_sum[3:0];
    updated.red   = channel_add(operand.red, arith_red, arith_carry_red, dither[31]);
    updated.green = channel_add(operand.green, arith_green, arith_carry_green, dither[31]);
    updated.blue  = channel_add(operand.blue, arith_blue, arith_carry_blue, dither[31]);
  end

  // ---------------------------------------------------------------- stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid    <= 1'b0;
      x_valid    <= 1'b0;
      x_step     <= STEP_START;
      f_valid    <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (head_take) begin
        l_valid <= 1'b1;
      end else if (l_go) begin
        l_valid <= 1'b0;
      end

      if (l_go) begin
        x_valid <= 1'b1;
      end else if (x_done) begin
        x_valid <= 1'b0;
      end

      if (x_read) begin
        x_step <= STEP_WRITE_BACK;
      end else if (x_write_back) begin
        x_step <= STEP_START;
      end

      f_valid <= x_write_back;

      frame_done <= x_eof && x_done;
    end
  end

  // Load the execute stage
  always_ff @(posedge clk) begin
    if (l_go) begin
      x_type   <= l_type;
      x_parity <= l_parity;
      x_label  <= l_label;
      x_red    <= l_red;
      x_green  <= l_green;
      x_blue   <= l_blue;
      x_count  <= l_count;
      x_hit    <= (l_hit_way != 4'd0);
      x_way    <= l_hit_way;
    end else if (x_read) begin
      x_way <= victim_way;
    end
    if (x_eof) begin
      frame_done_parity <= x_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (x_write_back) begin
      f_way <= x_way;
    end
  end

  // ---------------------------------------------------------------- cache

  // Gate the cache clock
  assign cache_enable = (slot_busy != '0) || l_valid || x_valid || f_valid;

  hlr_clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  // Keep the tag state on the free-running clock, so that it resets without a clock edge
  // through the gate. Only the tags and entries sit behind the gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_rank  <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else begin
      if (x_eof && !f_valid) begin
        cache_valid <= cache_valid & ~flush_way;
      end else begin
        cache_valid <= cache_valid | new_way;
      end

      // Promote the touched way
      if (f_valid || x_hit_update || (x_alloc && !f_valid)) begin
        for (int i = 0; i < 4; i++) begin
          if (touch_way[i]) begin
            cache_rank[i] <= 2'd0;
          end else if (cache_rank[i] < touch_rank) begin
            cache_rank[i] <= cache_rank[i] + 2'd1;
          end
        end
      end
    end
  end

  // Write the tags and entries
  always_ff @(posedge cache_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (new_way[i]) begin
        cache_label[i] <= x_label;
      end
      if (clear_way[i]) begin
        cache_entry[i] <= '0;
      end else if (write_way[i]) begin
        cache_entry[i] <= updated;
      end
    end
  end

  // Hold the entry of the next hit as it will be after this cycle's write. A fill takes the
  // captured word instead, so the held entry is zero for it and the operand needs no select.
  always_ff @(posedge cache_clk) begin
    if (x_write_back) begin
      held <= '0;
    end else if ((held_way & write_way) != 4'd0) begin
      held <= updated;
    end else if ((held_way & clear_way) != 4'd0) begin
      held <= '0;
    end else begin
      held <= held_cached;
    end
  end

  // ---------------------------------------------------------------- checks

  // Check the queue for overflow, which the ingress reservation prevents.
  assert property (@(posedge clk) disable iff (!rst_n) !sb_valid || !slot_busy[tail] || (head_free && (head == tail)));

  // Check the codes, which stay at or below 17 for sums under 2^32
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(x_hit_update || f_valid) || ((updated.red[19:15] <= 5'd17) && (updated.green[19:15] <= 5'd17)
                                                  && (updated.blue[19:15] <= 5'd17)));

  // Check no fill at write-back
  assert property (@(posedge clk) disable iff (!rst_n) !x_write_back || !f_valid);

  // Check the held copy
  for (genvar i = 0; i < 4; i++) begin : g_held_check
    assert property (@(posedge clk) disable iff (!rst_n) !(x_hit_update && x_way[i]) || (held == cache_entry[i]));
  end

endmodule
