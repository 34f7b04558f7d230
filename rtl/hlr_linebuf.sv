// Pass-1 line buffer

module hlr_linebuf (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        rd_valid,
  input  logic [9:0]  rd_word,

  input  logic        s1_valid,
  input  logic        s1_marker,
  input  logic        s1_row_first,
  input  logic        s1_row_last,
  input  logic        s1_row0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  s1_x,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0] win_prev_b,
  output logic [63:0] win_cur,
  output logic [31:0] win_next_a,

  input  logic        wr_valid,
  input  logic [9:0]  wr_word,
  input  logic [63:0] wr_data,
  output logic        busy
);

  // Queue two writes per bank, which is enough because busy rises on a full queue. Once the
  // input stops, each bank gets a free cycle between the writes still in flight, so no write
  // meets a full queue.
  localparam int QUEUE_DEPTH = 2;

  // Read absent pixels as unclipped and already counted.
  localparam logic [31:0] ABSENT_PIXEL = 32'h4000_0000;
  localparam logic [63:0] ABSENT_WORD  = 64'h0000_0001_4000_0000;

  // Unpack the word halves
  function automatic logic [31:0] pixel_a(input logic [31:0] half);
    return {half[31:30], half[20:0], half[29:21]};
  endfunction

  function automatic logic [31:0] pixel_b(input logic [31:0] half);
    return {half[1:0], half[31:11], half[10:2]};
  endfunction

  // Queue writes behind reads
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][63:0] bank_rdata;
  logic [1:0]       queue_full_next;

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    logic read_here;
    logic write_here;
    logic queued;
    logic enqueue;
    logic dequeue;
    logic [1:0] count;
    logic [1:0] count_next;
    logic head;
    logic tail;
    logic [QUEUE_DEPTH-1:0][8:0]  entry_addr;
    logic [QUEUE_DEPTH-1:0][63:0] entry_data;

    assign read_here  = rd_valid && (rd_word[0] == bank[0]);
    assign write_here = wr_valid && (wr_word[0] == bank[0]);
    assign queued     = (count != 2'd0);

    // Give reads priority over writes
    assign enqueue = write_here && (read_here || queued);
    assign dequeue = !read_here && queued;

    assign bank_enable[bank] = read_here || queued || write_here;
    assign bank_write[bank]  = !read_here;
    assign bank_addr[bank]   = read_here ? rd_word[9:1] : (queued ? entry_addr[head] : wr_word[9:1]);
    assign bank_wdata[bank]  = queued ? entry_data[head] : wr_data;

    assign count_next = count + 2'(enqueue) - 2'(dequeue);
    assign queue_full_next[bank] = (count_next == 2'(QUEUE_DEPTH));

    // Move the queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        head  <= 1'b0;
        tail  <= 1'b0;
      end else begin
        count <= count_next;
        if (dequeue) begin
          head <= !head;
        end
        if (enqueue) begin
          tail <= !tail;
        end
      end
    end

    // Store every write at the tail, so that the late read only moves the tail pointer. A full
    // queue that takes a write drains its head to the macro in the same cycle.
    always_ff @(posedge clk) begin
      if (write_here) begin
        entry_addr[tail] <= wr_word[9:1];
        entry_data[tail] <= wr_data;
      end
    end

    // Check the queue for overflow
    assert property (@(posedge clk) disable iff (!rst_n) !enqueue || dequeue || (count < 2'(QUEUE_DEPTH)));
  end

  // Store even and odd words
  hlr_sram_512x64 u_bank_even (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  hlr_sram_512x64 u_bank_odd (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  // Stall the input when full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |queue_full_next;
    end
  end

  // Load the window above
  logic [63:0] next_word;
  logic        window_load;

  assign window_load = s1_valid && !s1_marker;

  always_ff @(posedge clk) begin
    if (window_load) begin
      win_prev_b <= s1_row_first ? ABSENT_PIXEL : pixel_b(win_cur[63:32]);
      if (s1_row0) begin
        win_cur <= ABSENT_WORD;
      end else if (s1_row_first) begin
        win_cur <= bank_rdata[0];
      end else begin
        win_cur <= next_word;
      end
      if (s1_row0 || s1_row_last) begin
        next_word <= ABSENT_WORD;
      end else begin
        next_word <= s1_x[0] ? bank_rdata[0] : bank_rdata[1];
      end
    end
  end

  assign win_next_a = pixel_a(next_word[31:0]);

endmodule
