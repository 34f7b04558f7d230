// Varde-HLR top-level testbench

`timescale 1ns/1ps

module varde_hlr_tb;

  import hlr_model_pkg::*;
  import hlr_frames_pkg::*;

  localparam int     P1_LATENCY   = 4;
  localparam int     P2_LATENCY   = 7;
  localparam real    LINE_PERIOD  = 1740.7;
  localparam real    BEAT_RATE    = 0.632;
  localparam longint EVENT_SLACK  = 48;
  localparam longint RESOLVE_SPAN = 21000;
  localparam int     APB_WAIT_LIMIT = 8;

  // Register map
  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_CTRL           = 12'h004;
  localparam bit [11:0] ADDR_CLIP_LEVEL     = 12'h008;
  localparam bit [11:0] ADDR_FRAME_SIZE     = 12'h00C;
  localparam bit [11:0] ADDR_MIN_SAMPLES    = 12'h010;
  localparam bit [11:0] ADDR_STATUS         = 12'h014;
  localparam bit [11:0] ADDR_IRQ_STATUS     = 12'h018;
  localparam bit [11:0] ADDR_IRQ_ENABLE     = 12'h01C;
  localparam bit [11:0] ADDR_LABEL_COUNT    = 12'h020;
  localparam bit [11:0] ADDR_RESOLVE_CYCLES = 12'h024;
  localparam bit [31:0] ID_VALUE            = 32'h484C_0100;

  // Clocks and resets
  real    clk_period  = 8.51;
  real    pclk_period = 20.0;
  logic   clk         = 1'b0;
  logic   pclk        = 1'b0;
  logic   rst_n       = 1'b0;
  logic   presetn     = 1'b0;
  longint cycle       = 0;
  longint pcycle      = 0;

  // Ports of the block
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;
  logic [63:0] s_pix_tdata  = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        s_pix_tlast  = 1'b0;
  logic        s_pix_tuser  = 1'b0;
  logic [79:0] s_rpl_tdata  = '0;
  logic        s_rpl_tvalid = 1'b0;
  logic        s_rpl_tready;
  logic        s_rpl_tlast  = 1'b0;
  logic        s_rpl_tuser  = 1'b0;
  logic [19:0] m_lbl_tdata;
  logic        m_lbl_tvalid;
  logic        m_lbl_tready = 1'b1;
  logic        m_lbl_tlast;
  logic        m_lbl_tuser;
  logic [71:0] m_rgb_tdata;
  logic        m_rgb_tvalid;
  logic        m_rgb_tready = 1'b1;
  logic        m_rgb_tlast;
  logic        m_rgb_tuser;
  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  logic [3:0]  apb_strb   = '0;
  logic [2:0]  apb_prot   = '0;
  logic        apb_ready;
  logic [31:0] apb_rdata;
  logic        apb_slverr;
  logic        irq;

  varde_hlr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_pix_tdata  (s_pix_tdata),
    .s_pix_tvalid (s_pix_tvalid),
    .s_pix_tready (s_pix_tready),
    .s_pix_tlast  (s_pix_tlast),
    .s_pix_tuser  (s_pix_tuser),
    .s_rpl_tdata  (s_rpl_tdata),
    .s_rpl_tvalid (s_rpl_tvalid),
    .s_rpl_tready (s_rpl_tready),
    .s_rpl_tlast  (s_rpl_tlast),
    .s_rpl_tuser  (s_rpl_tuser),
    .m_lbl_tdata  (m_lbl_tdata),
    .m_lbl_tvalid (m_lbl_tvalid),
    .m_lbl_tready (m_lbl_tready),
    .m_lbl_tlast  (m_lbl_tlast),
    .m_lbl_tuser  (m_lbl_tuser),
    .m_rgb_tdata  (m_rgb_tdata),
    .m_rgb_tvalid (m_rgb_tvalid),
    .m_rgb_tready (m_rgb_tready),
    .m_rgb_tlast  (m_rgb_tlast),
    .m_rgb_tuser  (m_rgb_tuser),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_ready    (apb_ready),
    .apb_rdata    (apb_rdata),
    .apb_slverr   (apb_slverr),
    .irq          (irq)
  );

  // Run state
  string      test_name = "workload";
  int         seed      = 1;
  int         errors    = 0;
  bit         running   = 1'b0;
  hlr_model   model;
  hlr_random  random;
  longint     watchdog_limit = 400000;
  longint     last_progress  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%t, cycle %0d] %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%t, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
  endfunction

  // Stream beat for either input, with its timing
  typedef struct {
    bit [79:0] data;
    bit        last;
    bit        user;
    int        gap;
    bit        paced;
    real       nominal;
    int        index;
    bit        line_final;
    bit        no_stall;
    int        tag;
  } stream_item_t;

  class stream_source;
    stream_item_t queue[$];
    stream_item_t current;
    bit           presenting;
    int           idle_cycles;
    real          line_begin;
    int           slip;
    int           late_lines;
    int           lines;
    longint       stall_cycles;
    longint       busy_cycles;
    int           accepted_beats;

    function new();
      presenting     = 1'b0;
      idle_cycles    = 0;
      late_lines     = 0;
      lines          = 0;
      stall_cycles   = 0;
      busy_cycles    = 0;
      accepted_beats = 0;
    endfunction

    function automatic void flush();
      queue.delete();
      presenting = 1'b0;
    endfunction

    function automatic bit idle();
      return queue.size() == 0 && !presenting;
    endfunction

    function automatic bit released(stream_item_t item, longint moment);
      if (!item.paced) begin
        return idle_cycles >= item.gap;
      end
      if (item.index == 0) begin
        return real'(moment) >= item.nominal;
      end
      return real'(moment) >= line_begin + $floor(real'(item.index) / BEAT_RATE) + real'(slip);
    endfunction

    // Choose the beat for the coming edge, returns whether it moves there
    function automatic bit step(bit ready, longint moment);
      if (!presenting) begin
        if (queue.size() > 0 && released(queue[0], moment)) begin
          current    = queue.pop_front();
          presenting = 1'b1;
          if (current.paced && current.index == 0) begin
            line_begin = real'(moment);
            slip       = 0;
          end
        end else begin
          idle_cycles++;
        end
      end
      if (presenting) begin
        busy_cycles++;
        if (!ready) begin
          stall_cycles++;
          slip++;
        end
      end
      return presenting && ready;
    endfunction

    function automatic void moved(longint moment);
      presenting  = 1'b0;
      idle_cycles = 0;
      accepted_beats++;
      if (current.paced && current.line_final) begin
        lines++;
        if (real'(moment) > current.nominal + LINE_PERIOD) begin
          late_lines++;
        end
      end
    endfunction
  endclass

  class label_expect;
    bit [21:0] beat;
    longint    accepted;
    hlr_frame  frame;
    int        beat_index;
  endclass

  // Sink state of one output stream
  class stream_sink;
    string  name;
    int     latency;
    int     ready_mode;
    int     ready_percent;
    bit     ready_script[$];
    bit     holding;
    bit [81:0] held;
    bit     head_seen;
    longint head_first;
    longint last_transfer;
    int     latency_max;
    int     start_wait_max;
    int     start_waits;
    int     measured;
    int     beats;

    function new(string name, int latency);
      this.name          = name;
      this.latency       = latency;
      this.ready_mode    = 0;
      this.ready_percent = 100;
      this.holding       = 1'b0;
      this.head_seen     = 1'b0;
      this.last_transfer = 0;
      this.latency_max   = 0;
      this.start_wait_max = 0;
      this.start_waits   = 0;
      this.measured      = 0;
      this.beats         = 0;
    endfunction

    function automatic void clear();
      holding   = 1'b0;
      head_seen = 1'b0;
    endfunction

    // Ready for the coming edge
    function automatic bit next_ready(hlr_random random);
      if (ready_script.size() > 0) begin
        return ready_script.pop_front();
      end
      if (ready_mode == 0) begin
        return 1'b1;
      end
      return random.chance(ready_percent);
    endfunction

    // Latency of a beat that moves now, accepted at edge accepted
    function automatic string timing(longint accepted, bit start, output bit bad);
      int observed = int'(head_first - accepted);
      bad = 1'b0;
      if (observed < latency) begin
        bad = 1'b1;
        return $sformatf("%s beat valid %0d cycles after acceptance, below %0d", name, observed, latency);
      end
      if (last_transfer > accepted + latency) begin
        return "";
      end
      if (start && observed > latency) begin
        start_waits++;
        if (observed - latency > start_wait_max) begin
          start_wait_max = observed - latency;
        end
        return "";
      end
      measured++;
      if (observed > latency_max) begin
        latency_max = observed;
      end
      if (observed != latency) begin
        bad = 1'b1;
        return $sformatf("%s beat valid %0d cycles after acceptance with nothing ahead of it, not %0d", name,
                         observed, latency);
      end
      return "";
    endfunction
  endclass

  stream_source pixel_source;
  stream_source replay_source;
  stream_sink   label_sink;
  stream_sink   output_sink;
  label_expect  label_queue[$];
  hlr_replay_beat output_queue[$];
  bit           core_in_reset = 1'b1;

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(3.7);
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
  end

  // Stream activity, decided at the falling edge for the next rising edge
  always @(negedge clk) begin
    if (running) begin
      check_core_reset();
      drive_readies();
      watch_labels();
      watch_outputs();
      drive_pixels();
      drive_replays();
      if (cycle > watchdog_limit || cycle - last_progress > 60000) begin
        fail($sformatf("watchdog: %0d cycles, last progress at %0d", cycle, last_progress));
        finish_run();
      end
    end
  end

  function automatic void check_core_reset();
    if (!rst_n) begin
      if (s_pix_tready || s_rpl_tready) begin
        fail("stream input ready during rst_n");
      end
      if (m_lbl_tvalid || m_rgb_tvalid) begin
        fail("stream output valid during rst_n");
      end
    end
  endfunction

  function automatic void drive_readies();
    m_lbl_tready = label_sink.next_ready(random);
    m_rgb_tready = output_sink.next_ready(random);
  endfunction

  // Label stream: handshake rules, latency, comparison, capture for the replay
  function automatic void watch_labels();
    bit [21:0]   actual;
    label_expect expected;
    bit          bad;
    string       message;
    actual = {m_lbl_tuser, m_lbl_tlast, m_lbl_tdata};
    if (label_sink.holding) begin
      if (!m_lbl_tvalid) begin
        fail("m_lbl_tvalid dropped before its beat moved");
      end else if (actual != label_sink.held[21:0]) begin
        fail($sformatf("m_lbl beat changed while stalled: %h to %h", label_sink.held[21:0], actual));
      end
    end
    if (m_lbl_tvalid && !label_sink.head_seen) begin
      label_sink.head_seen  = 1'b1;
      label_sink.head_first = cycle;
    end
    if (m_lbl_tvalid && m_lbl_tready) begin
      last_progress = cycle;
      label_sink.beats++;
      if (label_queue.size() == 0) begin
        fail($sformatf("label beat %h with no pixel beat to match", actual));
      end else begin
        expected = label_queue.pop_front();
        if (actual != expected.beat) begin
          fail($sformatf("label beat %0d of frame %0d (line %0d, beat %0d): expected user %b last %b a %h b %h, got user %b last %b a %h b %h",
                         expected.beat_index, expected.frame.index,
                         expected.beat_index / expected.frame.beats_per_line,
                         expected.beat_index % expected.frame.beats_per_line,
                         expected.beat[21], expected.beat[20], expected.beat[9:0], expected.beat[19:10],
                         actual[21], actual[20], actual[9:0], actual[19:10]));
        end
        expected.frame.sent.push_back(actual[19:0]);
        message = label_sink.timing(expected.accepted, expected.beat[21], bad);
        if (bad) begin
          fail(message);
        end
        if (expected.beat[21] && expected.frame.index >= 2) begin
          model.resolve_seen(expected.frame.index - 2, cycle);
        end
      end
      label_sink.head_seen     = 1'b0;
      label_sink.last_transfer = cycle + 1;
    end
    label_sink.holding = m_lbl_tvalid && !m_lbl_tready;
    label_sink.held    = {60'd0, actual};
  endfunction

  // Rebuilt stream: the same rules against the model
  function automatic void watch_outputs();
    bit [73:0]      actual;
    bit [71:0]      expected_data;
    bit [71:0]      plain_data;
    hlr_replay_beat expected;
    bit             bad;
    string          message;
    actual = {m_rgb_tuser, m_rgb_tlast, m_rgb_tdata};
    if (output_sink.holding) begin
      if (!m_rgb_tvalid) begin
        fail("m_rgb_tvalid dropped before its beat moved");
      end else if (actual != output_sink.held[73:0]) begin
        fail($sformatf("m_rgb beat changed while stalled: %h to %h", output_sink.held[73:0], actual));
      end
    end
    if (m_rgb_tvalid && !output_sink.head_seen) begin
      output_sink.head_seen  = 1'b1;
      output_sink.head_first = cycle;
    end
    if (m_rgb_tvalid && m_rgb_tready) begin
      last_progress = cycle;
      output_sink.beats++;
      if (output_queue.size() == 0) begin
        fail($sformatf("output beat %h with no replay beat to match", actual));
      end else begin
        expected = output_queue.pop_front();
        if (expected.frame_index >= 0 && !model.frames[expected.frame_index].ended) begin
          fail($sformatf("output beat of replay paired with frame %0d left before that frame ended",
                         expected.frame_index));
        end
        expected_data = model.p2_output(expected);
        plain_data    = model.p2_plain(expected);
        if (actual[71:0] != expected_data && !(expected.either && actual[71:0] == plain_data)) begin
          fail($sformatf("output beat (frame %0d, accepted at %0d, labels a %h b %h, in a %h b %h): expected a %h b %h, got a %h b %h",
                         expected.frame_index, expected.accept_cycle, expected.data[39:30], expected.data[79:70],
                         expected.data[29:0], expected.data[69:40], expected_data[35:0], expected_data[71:36],
                         actual[35:0], actual[71:36]));
        end
        if (actual[73:72] != {expected.user, expected.last}) begin
          fail($sformatf("output beat user/last %b, expected %b", actual[73:72], {expected.user, expected.last}));
        end
        message = output_sink.timing(expected.accept_cycle, expected.user, bad);
        if (bad) begin
          fail(message);
        end
        if (expected.user && expected.frame_index >= 0) begin
          model.resolve_seen(expected.frame_index, cycle);
        end
      end
      output_sink.head_seen     = 1'b0;
      output_sink.last_transfer = cycle + 1;
    end
    output_sink.holding = m_rgb_tvalid && !m_rgb_tready;
    output_sink.held    = {8'd0, actual};
  endfunction

  // Pixel stream source
  function automatic void drive_pixels();
    bit          moves;
    bit [21:0]   expected;
    label_expect entry;
    hlr_frame    frame;
    moves = pixel_source.step(s_pix_tready, cycle + 1);
    if (pixel_source.presenting) begin
      s_pix_tvalid = 1'b1;
      s_pix_tdata  = pixel_source.current.data[63:0];
      s_pix_tlast  = pixel_source.current.last;
      s_pix_tuser  = pixel_source.current.user;
      if (!s_pix_tready && pixel_source.current.no_stall) begin
        fail($sformatf("s_pix_tready low for a clip-free beat (frame tag %0d, beat %0d)",
                       pixel_source.current.tag, pixel_source.current.index));
      end
    end else begin
      s_pix_tvalid = 1'b0;
      s_pix_tdata  = {random.next(), random.next()};
      s_pix_tlast  = random.chance(50);
      s_pix_tuser  = random.chance(50);
    end
    if (moves) begin
      last_progress = cycle;
      pixel_source.moved(cycle + 1);
      frame = model.open_frame;
      if (model.p1_accept(pixel_source.current.data[63:0], pixel_source.current.last, pixel_source.current.user,
                          cycle + 1, expected)) begin
        entry            = new();
        entry.beat       = expected;
        entry.accepted   = cycle + 1;
        entry.frame      = model.open_frame != null ? model.open_frame : model.frames[model.frames.size() - 1];
        entry.beat_index = entry.frame.beats_seen - 1;
        entry.frame.pixel_beats.push_back(pixel_source.current.data[63:0]);
        label_queue.push_back(entry);
      end
      model.refresh_resolves();
    end
  endfunction

  // Replay stream source
  function automatic void drive_replays();
    bit             moves;
    hlr_replay_beat beat;
    moves = replay_source.step(s_rpl_tready, cycle + 1);
    if (replay_source.presenting) begin
      s_rpl_tvalid = 1'b1;
      s_rpl_tdata  = replay_source.current.data;
      s_rpl_tlast  = replay_source.current.last;
      s_rpl_tuser  = replay_source.current.user;
      if (!s_rpl_tready && replay_source.current.no_stall) begin
        fail($sformatf("s_rpl_tready low for a replay beat that had to move (tag %0d, beat %0d)",
                       replay_source.current.tag, replay_source.current.index));
      end
    end else begin
      s_rpl_tvalid = 1'b0;
      s_rpl_tdata  = {random.next(), random.next(), random.next()};
      s_rpl_tlast  = random.chance(50);
      s_rpl_tuser  = random.chance(50);
    end
    if (moves) begin
      last_progress = cycle;
      replay_source.moved(cycle + 1);
      beat = model.p2_accept(replay_source.current.data, replay_source.current.last, replay_source.current.user,
                             cycle + 1);
      if (model.model_error != "") begin
        fail(model.model_error);
        model.model_error = "";
      end
      output_queue.push_back(beat);
      model.refresh_resolves();
    end
  endfunction

  // Waiting helpers
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(negedge pclk);
  endtask

  function automatic bit streams_idle();
    return pixel_source.idle() && replay_source.idle() && label_queue.size() == 0 && output_queue.size() == 0;
  endfunction

  task automatic wait_streams(longint limit = 200000);
    longint start = cycle;
    while (!streams_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("streams did not drain: %0d pixel and %0d replay beats queued, %0d label and %0d output beats missing",
                       pixel_source.queue.size(), replay_source.queue.size(), label_queue.size(), output_queue.size()));
        return;
      end
    end
    clocks(EVENT_SLACK + 16);
  endtask

  // APB master
  bit     apb_in_use     = 1'b0;
  longint apb_wait_until = 0;
  int     apb_waits      = 0;

  always @(negedge pclk) begin
    if (running && !presetn && apb_ready) begin
      fail("apb_ready high during presetn");
    end
  end

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes,
                            output bit [31:0] read_data, output bit error);
    int waits = 0;
    while (apb_in_use) begin
      @(negedge pclk);
    end
    apb_in_use = 1'b1;

    // Setup phase
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write ? data : random.next();
    apb_strb   = write ? strobes : 4'(random.next());
    apb_prot   = 3'(random.next());

    // Access phase, ready is registered so its value now holds at the next edge
    @(negedge pclk);
    apb_enable = 1'b1;
    while (!apb_ready) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %h not ready after %0d cycles", address, waits));
        break;
      end
      @(negedge pclk);
    end
    if (waits > 0 && pcycle > apb_wait_until) begin
      fail($sformatf("APB transfer to %h took %0d wait states", address, waits));
    end
    apb_waits += waits;
    read_data = apb_rdata;
    error     = apb_slverr;

    // Back to idle after the completing edge
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = 12'(random.next());
    apb_wdata  = random.next();
    apb_in_use = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hf,
                           bit expect_error = 1'b0);
    bit [31:0] ignored;
    bit        error;
    apb_access(1'b1, address, data, strobes, ignored, error);
    if (error != expect_error) begin
      fail($sformatf("write to %h: slverr %b, expected %b", address, error, expect_error));
    end
    shadow_write(address, data, strobes);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of %h: slverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Register shadow and the settings the core uses
  settings_t shadow;
  bit [6:0]  shadow_irq_enable;

  function automatic settings_t clamp_settings(settings_t value);
    value.width = value.width & ~1;
    if (value.width < 64) begin
      value.width = 64;
    end
    if (value.width > 1920) begin
      value.width = 1920;
    end
    if (value.height < 1) begin
      value.height = 1;
    end
    return value;
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] result = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobes[i]) begin
        result[8*i +: 8] = data[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic bit [31:0] shadow_value(bit [11:0] address);
    case (address)
      ADDR_CTRL:        return {31'd0, shadow.rebuild_en};
      ADDR_CLIP_LEVEL:  return 32'(shadow.clip_level);
      ADDR_FRAME_SIZE:  return (32'(shadow.height) << 16) | 32'(shadow.width);
      ADDR_MIN_SAMPLES: return 32'(shadow.min_samples);
      ADDR_IRQ_ENABLE:  return {25'd0, shadow_irq_enable};
      default:          return 32'd0;
    endcase
  endfunction

  function automatic void shadow_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] value = merge_bytes(shadow_value(address), data, strobes);
    case (address)
      ADDR_CTRL:        shadow.rebuild_en = value[0];
      ADDR_CLIP_LEVEL:  shadow.clip_level = int'(value[9:0]);
      ADDR_FRAME_SIZE: begin
        shadow.width  = int'(value[10:0]);
        shadow.height = int'(value[26:16]);
        shadow        = clamp_settings(shadow);
      end
      ADDR_MIN_SAMPLES: shadow.min_samples = int'(value[3:0]);
      ADDR_IRQ_ENABLE:  shadow_irq_enable = value[6:0];
      default: ;
    endcase
  endfunction

  // Write the settings and wait until the core has them
  task automatic wait_config(string what);
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) begin
      fail($sformatf("%s: CONFIG_BUSY still high after %0d polls", what, polls));
    end
    model.core_settings = shadow;
  endtask

  task automatic configure(int width, int height, int clip_level, int min_samples, bit rebuild_en);
    if (shadow.rebuild_en != rebuild_en) begin
      reg_write(ADDR_CTRL, {31'd0, rebuild_en});
    end
    if (shadow.clip_level != clip_level) begin
      reg_write(ADDR_CLIP_LEVEL, 32'(clip_level));
    end
    if (shadow.width != width || shadow.height != height) begin
      reg_write(ADDR_FRAME_SIZE, (32'(height) << 16) | 32'(width));
    end
    if (shadow.min_samples != min_samples) begin
      reg_write(ADDR_MIN_SAMPLES, 32'(min_samples));
    end
    wait_config("configure");
  endtask

  // Events: every certain occurrence after the last clear must be seen, nothing else may be
  longint clear_time[EVENT_COUNT];

  function automatic bit events_quiet(longint now);
    foreach (model.occurrences[i]) begin
      if (model.occurrences[i].last == NEVER || model.occurrences[i].last + EVENT_SLACK >= now) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_events(string where, bit [6:0] required = 7'd0);
    bit [31:0] status;
    bit [6:0]  expected = 7'd0;
    bit [6:0]  allowed  = 7'd0;
    longint    now;
    bit        quiet;
    occurrence_t kept[$];
    reg_read(ADDR_IRQ_STATUS, status);
    now   = cycle;
    quiet = events_quiet(now);
    foreach (model.occurrences[i]) begin
      occurrence_t occurrence = model.occurrences[i];
      int b = occurrence.bit_index;
      if (occurrence.first <= now && occurrence.last + EVENT_SLACK >= clear_time[b]) begin
        allowed[b] = 1'b1;
      end
      if (occurrence.certain && occurrence.first >= clear_time[b] && occurrence.last != NEVER
          && occurrence.last + EVENT_SLACK <= now) begin
        expected[b] = 1'b1;
      end
    end
    if (status[31:7] != 0) begin
      fail($sformatf("%s: IRQ_STATUS reads %h outside its event bits", where, status));
    end
    if ((status[6:0] & ~allowed) != 0) begin
      fail($sformatf("%s: unexpected events %b (IRQ_STATUS %b, possible %b)", where, status[6:0] & ~allowed,
                     status[6:0], allowed));
    end
    if ((expected & ~status[6:0]) != 0) begin
      fail($sformatf("%s: missing events %b (IRQ_STATUS %b, expected %b)", where, expected & ~status[6:0],
                     status[6:0], expected));
    end
    if ((required & ~expected) != 0) begin
      fail($sformatf("%s: the run did not cause events %b it was built for", where, required & ~expected));
    end

    // Level of irq once nothing is in flight
    if (quiet) begin
      pclocks(2);
      if (irq != ((status[6:0] & shadow_irq_enable) != 0)) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", where, irq, status[6:0],
                       shadow_irq_enable));
      end
    end

    // Clear what was read
    if (status[6:0] != 0) begin
      reg_write(ADDR_IRQ_STATUS, status);
      for (int b = 0; b < EVENT_COUNT; b++) begin
        if (status[b]) begin
          clear_time[b] = cycle;
        end
      end
      if (quiet) begin
        pclocks(3);
        if (irq) begin
          fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", where));
        end
      end
    end

    // Drop occurrences that can no longer arrive
    foreach (model.occurrences[i]) begin
      occurrence_t occurrence = model.occurrences[i];
      if (occurrence.last == NEVER || occurrence.last + EVENT_SLACK >= clear_time[occurrence.bit_index]) begin
        kept.push_back(occurrence);
      end
    end
    model.occurrences = kept;
  endtask

  // Frames and replays
  task automatic queue_frame(hlr_image image, int gap_percent = 0, int tag = 0, bit no_stall = 1'b0,
                             bit paced = 1'b0, real nominal = 0.0);
    int per_line = image.width / 2;
    for (int beat = 0; beat < image.beats(); beat++) begin
      stream_item_t item;
      item.data       = {16'd0, image.beat_data(beat, random.next())};
      item.last       = image.line_end(beat);
      item.user       = beat == 0;
      item.gap        = random.chance(gap_percent) ? random.range(1, 4) : 0;
      item.paced      = paced;
      item.nominal    = nominal + real'(beat / per_line) * LINE_PERIOD;
      item.index      = beat % per_line;
      item.line_final = item.last;
      item.no_stall   = no_stall;
      item.tag        = tag;
      pixel_source.queue.push_back(item);
    end
  endtask

  // Replay a finished frame with the labels that the block sent for it
  task automatic queue_replay(hlr_frame frame, int gap_percent = 0, int tag = 0, bit paced = 1'b0,
                              real nominal = 0.0);
    longint start = cycle;
    while (!(frame.ended && frame.sent.size() == frame.beats_seen)) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("labels of frame %0d never all arrived", frame.index));
        return;
      end
    end
    for (int beat = 0; beat < frame.beats_seen; beat++) begin
      stream_item_t item;
      bit [63:0] pixels = frame.pixel_beats[beat];
      bit [19:0] labels = frame.sent[beat];
      item.data       = {labels[19:10], pixels[61:32], labels[9:0], pixels[29:0]};
      item.last       = (beat % frame.beats_per_line) == frame.beats_per_line - 1;
      item.user       = beat == 0;
      item.gap        = random.chance(gap_percent) ? random.range(1, 4) : 0;
      item.paced      = paced;
      item.nominal    = nominal + real'(beat / frame.beats_per_line) * LINE_PERIOD;
      item.index      = beat % frame.beats_per_line;
      item.line_final = item.last;
      item.no_stall   = 1'b0;
      item.tag        = tag;
      replay_source.queue.push_back(item);
    end
  endtask

  // Wait for pass 1 to have opened a given number of frames
  task automatic wait_frame(int index);
    longint start = cycle;
    while (model.frames.size() <= index) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("frame %0d never started", index));
        return;
      end
    end
  endtask

  // Resets
  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    clocks(4);
    pclocks(3);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    core_in_reset = 1'b0;
    apb_wait_until = pcycle + 4;
    clocks(2);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    hlr_image images[3];
    real      frame_period = 10.0 * LINE_PERIOD;
    real      start;
    bit [31:0] value;

    note("1080p60 line timing, three 1920x6 frames with their replays one frame later");
    configure(1920, 6, 1000, 2, 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h7f);
    for (int k = 0; k < 3; k++) begin
      images[k] = new(1920, 6);
      fill_background(images[k], random, 1000);
      add_highlights(images[k], random, 1000, 20);
    end

    // Pass-1 frames at line timing, replays one frame later
    start = real'(cycle + 20);
    for (int k = 0; k < 3; k++) begin
      queue_frame(images[k], 0, k, 1'b0, 1'b1, start + k * frame_period);
    end
    for (int k = 0; k < 3; k++) begin
      wait_frame(k);
      queue_replay(model.frames[k], 0, k, 1'b1, start + (k + 1) * frame_period);
      note($sformatf("frame %0d: %0d labels, %0d roots, %0d rebuilding, %0d merges, %0d updates", k,
                     model.frames[k].label_count, model.frames[k].root_count(), model.frames[k].rebuilding_roots(),
                     model.frames[k].merges, model.frames[k].updates));
    end
    wait_streams(400000);
    check_events("after the workload", 7'b0000111);
    reg_expect(ADDR_LABEL_COUNT, 32'(model.last_label_count), "LABEL_COUNT after the workload");
    reg_read(ADDR_RESOLVE_CYCLES, value);
    note($sformatf("last resolve took %0d cycles", value));
    if (value == 0 || value > 20000) begin
      fail($sformatf("RESOLVE_CYCLES %0d out of range for %0d labels", value, model.last_label_count));
    end
    $display("FIGURE p1_latency_max %0d", label_sink.latency_max);
    $display("FIGURE p2_latency_max %0d", output_sink.latency_max);
    $display("FIGURE late_lines %0d", pixel_source.late_lines);
    $display("FIGURE p1_start_wait_max %0d", label_sink.start_wait_max);
    $display("FIGURE p2_start_wait_max %0d", output_sink.start_wait_max);
    note($sformatf("%0d lines, %0d late, %0d stall cycles on s_pix", pixel_source.lines, pixel_source.late_lines,
                   pixel_source.stall_cycles));
    if (label_sink.measured == 0 || output_sink.measured == 0) begin
      fail("no beat was measured for latency");
    end
  endtask

  task automatic run_backtoback();
    hlr_image images[5];
    bit       clean[5] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
    longint   stalls_before;
    longint   busy_before;

    note("two pixels per cycle, clip-free frames must never stall");
    configure(1920, 4, 1000, 1, 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h7f);
    for (int k = 0; k < 5; k++) begin
      images[k] = new(1920, 4);
      fill_background(images[k], random, 1000);
      if (!clean[k]) begin
        add_highlights(images[k], random, 1000, 160);
      end
    end
    for (int k = 0; k < 5; k++) begin
      queue_frame(images[k], 0, k, clean[k]);
    end
    stalls_before = pixel_source.stall_cycles;
    busy_before   = pixel_source.busy_cycles;
    for (int k = 0; k < 5; k++) begin
      wait_frame(k);
      queue_replay(model.frames[k], 0, k);
      note($sformatf("frame %0d: %0d labels, %0d merges, %0d updates", k, model.frames[k].label_count,
                     model.frames[k].merges, model.frames[k].updates));
    end
    wait_streams();
    check_events("after back-to-back frames", 7'b0000111);
    $display("FIGURE backtoback_stall_pct %0.2f",
             100.0 * real'(pixel_source.stall_cycles - stalls_before) / real'(pixel_source.busy_cycles - busy_before));
    note($sformatf("%0d s_pix stall cycles, %0d s_rpl stall cycles", pixel_source.stall_cycles,
                   replay_source.stall_cycles));
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random       = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    model        = new();
    pixel_source = new();
    replay_source = new();
    label_sink   = new("m_lbl", P1_LATENCY);
    output_sink  = new("m_rgb", P2_LATENCY);
    shadow       = reset_settings();
    shadow_irq_enable = 7'd0;
    for (int b = 0; b < EVENT_COUNT; b++) begin
      clear_time[b] = 0;
    end
    note($sformatf("seed %0d, clk %0.3f ns", seed, clk_period));
    running = 1'b1;
    power_on();
    case (test_name)
      "workload":   run_workload();
      "backtoback": run_backtoback();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (!streams_idle()) begin
      fail("beats still outstanding at the end of the run");
    end
    finish_run();
  end

endmodule
