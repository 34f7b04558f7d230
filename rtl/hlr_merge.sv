// Union-find engine

module hlr_merge #(
  parameter int MERGE_QUEUE_DEPTH = 8
) (
  input  logic            clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic            mb_valid,
  input  logic            mb_parity,
  input  logic            mb_eof,
  input  logic            mb_alloc_valid,
  input  logic [8:0]      mb_alloc_label,
  input  logic            mb_merge_valid,
  input  logic [8:0]      mb_merge_low,
  input  logic [8:0]      mb_merge_high,
  output logic            pop,

  output logic            eq_enable,
  output logic            eq_write,
  output logic            eq_bank,
  output logic [8:0]      eq_addr,
  output logic [15:0]     eq_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     eq0_rdata,
  input  logic [15:0]     eq1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic            frame_done,
  output logic            frame_done_parity
);

  localparam int DEPTH = MERGE_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  typedef enum logic [1:0] {
    ITEM_ALLOC,
    ITEM_MERGE,
    ITEM_EOF
  } item_t;

  // Find slot: a root, a read to issue, a read in flight, or a parent word
  typedef enum logic [1:0] {
    FIND_ROOT,
    FIND_NEED,
    FIND_PEND,
    FIND_READY
  } find_t;

  typedef enum logic [1:0] {
    PF_IDLE,
    PF_PEND,
    PF_READY
  } prefetch_t;

  // Bundle queue
  logic [DEPTH-1:0]      slot_busy;
  logic [DEPTH-1:0]      slot_parity;
  logic [DEPTH-1:0]      slot_eof;
  logic [DEPTH-1:0]      slot_alloc;
  logic [8:0]            slot_alloc_label [DEPTH];
  logic [DEPTH-1:0]      slot_merge;
  logic [8:0]            slot_low [DEPTH];
  logic [8:0]            slot_high [DEPTH];
  logic [PTR_W-1:0]      head;
  logic [PTR_W-1:0]      tail;
  logic [2:0]            head_taken;
  logic [2:0]            head_items;
  logic [2:0]            head_pick;
  logic                  head_take;
  logic                  head_free;
  logic                  merge_dup;
  logic                  merge_keep;
  logic                  load_block;
  logic                  n_free;

  // Next item
  logic                  n_valid;
  item_t                 n_type;
  logic                  n_parity;
  logic [1:0][8:0]       n_label;
  logic                  n_go;
  logic [1:0]            n_cache_hit;
  logic [1:0][8:0]       n_cache_root;
  logic [1:0]            n_s2_hit;
  logic [1:0]            n_s1_hit;
  logic [1:0]            n_s1_slot;
  logic [1:0]            n_pf_hit;
  logic [1:0]            n_unknown;

  // Prefetch slot
  prefetch_t             pf_state;
  logic [8:0]            pf_label;
  logic [8:0]            pf_value;
  logic                  pf_override;
  logic                  pf_request;
  logic                  pf_slot;
  logic                  pf_read;
  logic                  pf_taken;
  logic                  pf_arriving;

  // Find stage
  logic                  s1_valid;
  item_t                 s1_type;
  logic                  s1_parity;
  logic [1:0][8:0]       s1_label;
  find_t [1:0]           s1_state;
  logic [1:0][8:0]       s1_cursor;
  logic [1:0][8:0]       s1_value;
  logic [1:0]            s1_override;
  logic [1:0]            s1_resolved;
  logic [1:0]            s1_hop;
  logic [1:0][8:0]       s1_parent;
  logic [1:0][8:0]       s1_root_final;
  logic                  s1_depart;
  logic                  s1_read;
  logic                  s1_read_slot;

  // Link stage
  logic                  s2_valid;
  item_t                 s2_type;
  logic                  s2_parity;
  logic [1:0][8:0]       s2_label;
  logic [1:0][8:0]       s2_root;
  logic                  s2_link;
  logic                  s2_write;
  logic                  s2_eof;
  logic [8:0]            link_low;
  logic [8:0]            link_high;

  // Root cache
  logic [3:0]            cache_valid;
  logic [3:0][8:0]       cache_label;
  logic [3:0][8:0]       cache_root;
  logic [3:0]            cache_valid_next;
  logic [3:0][8:0]       cache_label_next;
  logic [3:0][8:0]       cache_root_next;

  // Reads in flight
  logic                  rd1_valid;
  logic                  rd1_prefetch;
  logic                  rd1_slot;
  logic                  rd1_bank;
  logic                  rd2_valid;
  logic                  rd2_prefetch;
  logic                  rd2_slot;
  logic                  rd2_bank;
  logic [8:0]            rd_data;

  // ---------------------------------------------------------------- bundle queue

  // Drop duplicate merges
  always_comb begin
    merge_dup = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_busy[i] && slot_merge[i] && (slot_parity[i] == mb_parity) &&
          (slot_low[i] == mb_merge_low) && (slot_high[i] == mb_merge_high)) begin
        merge_dup = 1'b1;
      end
    end
  end

  assign merge_keep = mb_merge_valid && !merge_dup;

  // Write the tail slot
  always_ff @(posedge clk) begin
    if (mb_valid) begin
      slot_parity[tail]      <= mb_parity;
      slot_eof[tail]         <= mb_eof;
      slot_alloc[tail]       <= mb_alloc_valid;
      slot_alloc_label[tail] <= mb_alloc_label;
      slot_merge[tail]       <= merge_keep;
      slot_low[tail]         <= mb_merge_low;
      slot_high[tail]        <= mb_merge_high;
    end
  end

  // Take head items in order
  assign load_block = (n_valid && (n_type == ITEM_EOF)) || (s1_valid && (s1_type == ITEM_EOF));
  assign n_free     = !n_valid || n_go;
  assign head_items = {slot_eof[head], slot_merge[head], slot_alloc[head]} & ~head_taken;
  assign head_pick  = head_items & (~head_items + 3'd1);
  assign head_take  = slot_busy[head] && (head_items != 3'd0) && n_free && !load_block;
  assign head_free  = slot_busy[head] && ((head_items == 3'd0) || (head_take && (head_items == head_pick)));

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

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
        if (mb_valid && (tail == PTR_W'(i))) begin
          slot_busy[i] <= 1'b1;
        end else if (head_free && (head == PTR_W'(i))) begin
          slot_busy[i] <= 1'b0;
        end
      end
      if (mb_valid) begin
        tail <= next_ptr(tail);
      end
      if (head_free) begin
        head       <= next_ptr(head);
        head_taken <= '0;
      end else if (head_take) begin
        head_taken <= head_taken | head_pick;
      end
      pop <= head_free;
    end
  end

  // ---------------------------------------------------------------- S2 link

  // Hold the next item in N and prefetch its first unknown label, find both roots in S1 and link
  // them in S2. An allocation carries its label as both roots, so it writes itself as parent.
  assign s2_eof    = s2_valid && (s2_type == ITEM_EOF);
  assign s2_link   = s2_valid && (s2_type == ITEM_MERGE) && (s2_root[0] != s2_root[1]);
  assign s2_write  = s2_link || (s2_valid && (s2_type == ITEM_ALLOC));
  assign link_low  = (s2_root[0] < s2_root[1]) ? s2_root[0] : s2_root[1];
  assign link_high = (s2_root[0] < s2_root[1]) ? s2_root[1] : s2_root[0];

  // Follow this cycle's link, so that a held root that was just linked moves to its new parent.
  function automatic logic [8:0] follow_link(input logic [8:0] root);
    return (s2_link && (root == link_high)) ? link_low : root;
  endfunction

  // Flag a held word whose address is written now, so that it takes the written parent.
  function automatic logic write_hit(input logic [8:0] addr);
    return s2_write && (addr == link_high);
  endfunction

  // ---------------------------------------------------------------- read return
  assign rd_data = rd2_bank ? eq1_rdata[8:0] : eq0_rdata[8:0];

  // ---------------------------------------------------------------- S1 find
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic       arriving;
      logic       has_parent;
      logic       label_hit;
      logic       root_hit;
      logic [8:0] root;

      arriving     = rd2_valid && !rd2_prefetch && (rd2_slot == 1'(k));
      s1_parent[k] = ((s1_state[k] == FIND_READY) || s1_override[k]) ? s1_value[k] : rd_data;
      has_parent   = (s1_state[k] == FIND_READY) || ((s1_state[k] == FIND_PEND) && arriving);

      // Check the root cache
      label_hit = 1'b0;
      root_hit  = 1'b0;
      root      = s1_parent[k];
      for (int i = 0; i < 4; i++) begin
        if (cache_valid[i] && (cache_root[i] == s1_parent[k])) begin
          root_hit = 1'b1;
        end
      end
      for (int i = 3; i >= 0; i--) begin
        if (cache_valid[i] && (cache_label[i] == s1_parent[k])) begin
          label_hit = 1'b1;
          root      = cache_root[i];
        end
      end
      if (s1_state[k] == FIND_ROOT) begin
        root = s1_value[k];
      end

      s1_resolved[k]   = (s1_state[k] == FIND_ROOT) ||
                         (has_parent && (label_hit || root_hit || (s1_parent[k] == s1_cursor[k])));
      s1_hop[k]        = has_parent && !s1_resolved[k];
      s1_root_final[k] = follow_link(root);
    end
  end

  assign s1_depart = s1_valid && ((s1_type != ITEM_MERGE) || (s1_resolved == 2'b11));

  // Issue reads, slot 0 first
  assign s1_read      = s1_valid && ((s1_state[0] == FIND_NEED) || (s1_state[1] == FIND_NEED));
  assign s1_read_slot = (s1_state[0] != FIND_NEED);

  // ---------------------------------------------------------------- N lookup
  assign n_go = n_valid && (!s1_valid || s1_depart);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      n_cache_hit[k]  = 1'b0;
      n_cache_root[k] = cache_root[0];
      for (int i = 3; i >= 0; i--) begin
        if (cache_valid[i] && (cache_label[i] == n_label[k])) begin
          n_cache_hit[k]  = 1'b1;
          n_cache_root[k] = cache_root[i];
        end
      end
      n_s2_hit[k]  = s2_valid && ((n_label[k] == s2_label[0]) || (n_label[k] == s2_label[1]));
      n_s1_hit[k]  = s1_valid && ((n_label[k] == s1_label[0]) || (n_label[k] == s1_label[1]));
      n_s1_slot[k] = (n_label[k] != s1_label[0]);
      n_pf_hit[k]  = (pf_state != PF_IDLE) && (n_label[k] == pf_label);
      n_unknown[k] = !n_cache_hit[k] && !n_s2_hit[k] && !n_s1_hit[k] && !n_pf_hit[k];
    end
  end

  assign pf_request = n_valid && (n_type == ITEM_MERGE) && (n_unknown != 2'b00) && (pf_state != PF_PEND);
  assign pf_slot    = !n_unknown[0];
  assign pf_read    = pf_request && !s2_write && !s1_read;
  assign pf_taken   = n_go && (n_pf_hit != 2'b00);

  // ---------------------------------------------------------------- table port

  // Arbitrate the port from the stage registers without a register of its own, so that a
  // find read costs two cycles. No address is taken from the capture register.
  assign eq_enable = s2_write || s1_read || pf_request;
  assign eq_write  = s2_write;
  assign eq_bank   = s2_write ? s2_parity : (s1_read ? s1_parity : n_parity);
  assign eq_addr   = s2_write ? link_high : (s1_read ? s1_cursor[s1_read_slot] : n_label[pf_slot]);
  assign eq_wdata  = {7'd0, link_low};

  // ---------------------------------------------------------------- stage registers
  assign pf_arriving = rd2_valid && rd2_prefetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_valid      <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      pf_state     <= PF_IDLE;
      cache_valid  <= '0;
      rd1_valid    <= 1'b0;
      rd2_valid    <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      if (head_take) begin
        n_valid <= 1'b1;
      end else if (n_go) begin
        n_valid <= 1'b0;
      end

      if (n_go) begin
        s1_valid <= 1'b1;
      end else if (s1_depart) begin
        s1_valid <= 1'b0;
      end

      s2_valid <= s1_depart;

      rd1_valid <= (s1_read && !s2_write) || pf_read;
      rd2_valid <= rd1_valid;

      frame_done <= s2_eof;

      // Prefetch slot
      if (s2_eof || pf_taken) begin
        pf_state <= PF_IDLE;
      end else if (pf_read && !n_go) begin
        pf_state <= PF_PEND;
      end else if ((pf_state == PF_PEND) && pf_arriving) begin
        pf_state <= PF_READY;
      end

      // Root cache validity
      if (s2_eof) begin
        cache_valid <= '0;
      end else if (s2_valid) begin
        cache_valid <= cache_valid_next;
      end
    end
  end

  // Order the cache, newest first
  always_comb begin
    int fill;

    cache_valid_next = '0;
    cache_label_next = cache_label;
    cache_root_next  = cache_root;
    cache_valid_next[0] = 1'b1;
    cache_label_next[0] = s2_label[0];
    cache_root_next[0]  = link_low;
    fill = 1;
    if (s2_label[1] != s2_label[0]) begin
      cache_valid_next[1] = 1'b1;
      cache_label_next[1] = s2_label[1];
      cache_root_next[1]  = link_low;
      fill = 2;
    end
    for (int i = 0; i < 4; i++) begin
      if (cache_valid[i] && (cache_label[i] != s2_label[0]) && (cache_label[i] != s2_label[1]) && (fill < 4)) begin
        cache_valid_next[fill] = 1'b1;
        cache_label_next[fill] = cache_label[i];
        cache_root_next[fill]  = follow_link(cache_root[i]);
        fill = fill + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      cache_label <= cache_label_next;
      cache_root  <= cache_root_next;
    end
  end

  // Item into N
  always_ff @(posedge clk) begin
    if (head_take) begin
      n_parity <= slot_parity[head];
      if (head_pick[0]) begin
        n_type  <= ITEM_ALLOC;
        n_label <= {slot_alloc_label[head], slot_alloc_label[head]};
      end else if (head_pick[2]) begin
        n_type  <= ITEM_EOF;
        n_label <= {slot_alloc_label[head], slot_alloc_label[head]};
      end else begin
        n_type  <= ITEM_MERGE;
        n_label <= {slot_high[head], slot_low[head]};
      end
    end
  end

  // Load or step S1
  always_ff @(posedge clk) begin
    if (n_go) begin
      s1_type   <= n_type;
      s1_parity <= n_parity;
      s1_label  <= n_label;
      s1_cursor <= n_label;
      for (int k = 0; k < 2; k++) begin
        s1_override[k] <= 1'b0;
        if (n_type != ITEM_MERGE) begin
          s1_state[k] <= FIND_ROOT;
          s1_value[k] <= n_label[k];
        end else if (n_s1_hit[k]) begin
          s1_state[k] <= FIND_ROOT;
          s1_value[k] <= s1_root_final[n_s1_slot[k]];
        end else if (n_s2_hit[k]) begin
          s1_state[k] <= FIND_ROOT;
          s1_value[k] <= link_low;
        end else if (n_cache_hit[k]) begin
          s1_state[k] <= FIND_ROOT;
          s1_value[k] <= follow_link(n_cache_root[k]);
        end else if (n_pf_hit[k] && (pf_state == PF_PEND) && !pf_arriving) begin
          s1_state[k]    <= FIND_PEND;
          s1_override[k] <= pf_override || write_hit(pf_label);
          s1_value[k]    <= write_hit(pf_label) ? link_low : pf_value;
        end else if (n_pf_hit[k]) begin
          s1_state[k] <= FIND_READY;
          if (write_hit(pf_label)) begin
            s1_value[k] <= link_low;
          end else if ((pf_state == PF_READY) || pf_override) begin
            s1_value[k] <= pf_value;
          end else begin
            s1_value[k] <= rd_data;
          end
        end else if (pf_read && (pf_slot == 1'(k))) begin
          s1_state[k] <= FIND_PEND;
        end else begin
          s1_state[k] <= FIND_NEED;
        end
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        unique case (s1_state[k])
          FIND_ROOT: begin
            s1_value[k] <= s1_root_final[k];
          end
          FIND_NEED: begin
            if (s1_read && !s2_write && (s1_read_slot == 1'(k))) begin
              s1_state[k]    <= FIND_PEND;
              s1_override[k] <= 1'b0;
            end
          end
          FIND_PEND, FIND_READY: begin
            if (s1_resolved[k]) begin
              s1_state[k] <= FIND_ROOT;
              s1_value[k] <= s1_root_final[k];
            end else if (s1_hop[k]) begin
              s1_state[k]  <= FIND_NEED;
              s1_cursor[k] <= s1_parent[k];
            end else if (write_hit(s1_cursor[k])) begin
              s1_override[k] <= 1'b1;
              s1_value[k]    <= link_low;
            end
          end
        endcase
      end
    end
  end

  // S1 into S2
  always_ff @(posedge clk) begin
    if (s1_depart) begin
      s2_type   <= s1_type;
      s2_parity <= s1_parity;
      s2_label  <= s1_label;
      s2_root   <= s1_root_final;
    end
    if (s2_eof) begin
      frame_done_parity <= s2_parity;
    end
  end

  // Prefetch word
  always_ff @(posedge clk) begin
    if (pf_read && !n_go) begin
      pf_label    <= n_label[pf_slot];
      pf_override <= 1'b0;
    end else if (write_hit(pf_label)) begin
      pf_override <= 1'b1;
      pf_value    <= link_low;
    end else if ((pf_state == PF_PEND) && pf_arriving && !pf_override) begin
      pf_value <= rd_data;
    end
  end

  // Tag the reads, so that a prefetch read follows its label into S1.
  always_ff @(posedge clk) begin
    rd1_prefetch <= pf_read && !n_go;
    rd1_slot     <= s1_read ? s1_read_slot : pf_slot;
    rd1_bank     <= s1_read ? s1_parity : n_parity;
    rd2_prefetch <= rd1_prefetch && !pf_taken;
    rd2_slot     <= (rd1_prefetch && pf_taken) ? n_pf_hit[1] : rd1_slot;
    rd2_bank     <= rd1_bank;
  end

  // ---------------------------------------------------------------- checks

  // Check the queue for overflow, which the ingress reservation prevents.
  assert property (@(posedge clk) disable iff (!rst_n)
    !mb_valid || !slot_busy[tail] || (head_free && (head == tail)));

  // Check reads reach waiting slots
  assert property (@(posedge clk) disable iff (!rst_n)
    !rd2_valid || rd2_prefetch || (s1_valid && (s1_state[rd2_slot] == FIND_PEND)));

  // Check frames stay apart
  assert property (@(posedge clk) disable iff (!rst_n)
    !n_valid || !s1_valid || (n_parity == s1_parity));

endmodule
