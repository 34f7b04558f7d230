// Varde-HLR testbench runs

`timescale 1ns/1ps

package hlr_bench_pkg;

  import hlr_model_pkg::*;
  import hlr_frames_pkg::*;

  // Latencies, rates and limits
  localparam int     P1_LATENCY   = 4;
  localparam int     P2_LATENCY   = 7;
  localparam real    LINE_PERIOD  = 1740.7;
  localparam real    BEAT_RATE    = 0.632;
  localparam longint EVENT_SLACK  = 48;
  localparam int     APB_WAIT_LIMIT = 8;
  localparam int     LABEL_FIFO     = 7;
  localparam int     OUTPUT_FIFO    = 10;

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

  // Stream beat and its timing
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

  // Source of one input stream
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

    // Choose the next edge's beat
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

  // Sink of one output stream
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

    // Choose the next ready
    function automatic bit next_ready(hlr_random random);
      if (ready_script.size() > 0) begin
        return ready_script.pop_front();
      end
      if (ready_mode == 0) begin
        return 1'b1;
      end
      return random.chance(ready_percent);
    endfunction

    // Check one beat's latency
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

  // Regions of an image and their border sums, without rounding
  class exact_regions;
    int     width;
    int     region[];
    int     count;
    longint red[$];
    longint green[$];
    longint blue[$];
    longint samples[$];

    function automatic int region_at(int x, int y);
      return region[y * width + x];
    endfunction

    function automatic longint channel_sum(int index, int channel);
      case (channel)
        0:       return red[index];
        1:       return green[index];
        default: return blue[index];
      endcase
    endfunction
  endclass

  class hlr_bench;
    virtual hlr_bus_if bus;
    real       clk_period = 8.51;

    // Run state
    string      test_name = "workload";
    bit         verbose   = 1'b0;
    int         rebuilt_beats = 0;
    int         event_checks  = 0;
    int         irq_checks    = 0;
    int         seed      = 1;
    int         errors    = 0;
    bit         running   = 1'b0;
    hlr_model   model;
    hlr_random  random;
    longint     watchdog_limit = 400000;
    longint     last_progress  = 0;


    stream_source pixel_source;
    stream_source replay_source;
    stream_sink   label_sink;
    stream_sink   output_sink;
    label_expect  label_queue[$];
    hlr_replay_beat output_queue[$];
    bit           core_in_reset = 1'b1;
    bit           capture_outputs = 1'b0;
    bit [71:0]    captured_outputs[$];

    function new(virtual hlr_bus_if bus);
      this.bus = bus;
    endfunction

    function automatic void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR [%t, cycle %0d] %s", $realtime, bus.cycle, message);
      end
    endfunction

    function automatic void note(string message);
      $display("[%t, cycle %0d] %s: %s", $realtime, bus.cycle, test_name, message);
    endfunction


    // Prepare the next rising edge
    function automatic void clock_fall();
      if (running) begin
        check_core_reset();
        drive_readies();

        // Skip the output checks from the moment a core reset is chosen until rst_n is high again.
        if (!core_in_reset && bus.rst_n) begin
          watch_labels();
          watch_outputs();
        end
        drive_pixels();
        drive_replays();
        if (bus.cycle > watchdog_limit || bus.cycle - last_progress > 60000) begin
          fail($sformatf("watchdog: %0d cycles, last progress at %0d", bus.cycle, last_progress));
          finish_run();
        end
      end
    endfunction

    function automatic void pclock_fall();
      // Check the APB outputs in reset
      if (running && !bus.presetn && bus.apb_ready) begin
        fail("apb_ready high during presetn");
      end
      if (running && !bus.presetn && bus.irq) begin
        fail("irq high during presetn");
      end

      // Randomize the idle APB signals
      if (running && !apb_in_use) begin
        drive_apb_idle();
      end
    endfunction

    function automatic void drive_apb_idle();
      bus.apb_sel_drive    = 1'b0;
      bus.apb_enable_drive = 1'b0;
      bus.apb_write_drive  = random.chance(50);
      bus.apb_addr_drive   = random.chance(75) ? 12'(4 * random.range(0, 9)) : 12'(random.next());
      bus.apb_wdata_drive  = random.next();
      bus.apb_strb_drive   = 4'(random.next());
      bus.apb_prot_drive   = 3'(random.next());
    endfunction

    function automatic void check_core_reset();
      if (!bus.rst_n) begin
        if (bus.s_pix_tready || bus.s_rpl_tready) begin
          fail("stream input ready during rst_n");
        end
        if (bus.m_lbl_tvalid || bus.m_rgb_tvalid) begin
          fail("stream output valid during rst_n");
        end
      end
    endfunction

    function automatic void drive_readies();
      bus.m_lbl_tready_drive = label_sink.next_ready(random);
      bus.m_rgb_tready_drive = output_sink.next_ready(random);
    endfunction

    // Check the label stream
    function automatic void watch_labels();
      bit [21:0]   actual;
      label_expect expected;
      bit          bad;
      string       message;
      actual = {bus.m_lbl_tuser, bus.m_lbl_tlast, bus.m_lbl_tdata};
      if (label_sink.holding) begin
        if (!bus.m_lbl_tvalid) begin
          fail("m_lbl_tvalid dropped before its beat moved");
        end else if (actual != label_sink.held[21:0]) begin
          fail($sformatf("m_lbl beat changed while stalled: %h to %h", label_sink.held[21:0], actual));
        end
      end
      if (bus.m_lbl_tvalid && !label_sink.head_seen) begin
        label_sink.head_seen  = 1'b1;
        label_sink.head_first = bus.cycle;
      end
      if (bus.m_lbl_tvalid && bus.m_lbl_tready_drive) begin
        last_progress = bus.cycle;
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
            model.resolve_seen(expected.frame.index - 2, bus.cycle);
          end
        end
        label_sink.head_seen     = 1'b0;
        label_sink.last_transfer = bus.cycle + 1;
      end
      label_sink.holding = bus.m_lbl_tvalid && !bus.m_lbl_tready_drive;
      label_sink.held    = {60'd0, actual};
    endfunction

    // Check the rebuilt stream
    function automatic void watch_outputs();
      bit [73:0]      actual;
      bit [71:0]      expected_data;
      bit [71:0]      plain_data;
      hlr_replay_beat expected;
      bit             bad;
      string          message;
      actual = {bus.m_rgb_tuser, bus.m_rgb_tlast, bus.m_rgb_tdata};
      if (output_sink.holding) begin
        if (!bus.m_rgb_tvalid) begin
          fail("m_rgb_tvalid dropped before its beat moved");
        end else if (actual != output_sink.held[73:0]) begin
          fail($sformatf("m_rgb beat changed while stalled: %h to %h", output_sink.held[73:0], actual));
        end
      end
      if (bus.m_rgb_tvalid && !output_sink.head_seen) begin
        output_sink.head_seen  = 1'b1;
        output_sink.head_first = bus.cycle;
      end
      if (bus.m_rgb_tvalid && bus.m_rgb_tready_drive) begin
        last_progress = bus.cycle;
        output_sink.beats++;
        if (output_queue.size() == 0) begin
          fail($sformatf("output beat %h with no replay beat to match", actual));
        end else begin
          expected = output_queue.pop_front();
          if (capture_outputs) begin
            captured_outputs.push_back(actual[71:0]);
          end
          if (expected.frame_index >= 0 && !model.frames[expected.frame_index].ended) begin
            fail($sformatf("output beat of replay paired with frame %0d left before that frame ended",
                           expected.frame_index));
          end
          expected_data = model.p2_output(expected);
          plain_data    = model.p2_plain(expected);
          if (expected_data != plain_data) begin
            rebuilt_beats++;
          end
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
            model.resolve_seen(expected.frame_index, bus.cycle);
          end
        end
        output_sink.head_seen     = 1'b0;
        output_sink.last_transfer = bus.cycle + 1;
      end
      output_sink.holding = bus.m_rgb_tvalid && !bus.m_rgb_tready_drive;
      output_sink.held    = {8'd0, actual};
    endfunction

    // Drive the pixel stream
    function automatic void drive_pixels();
      bit          moves;
      bit [21:0]   expected;
      label_expect entry;
      hlr_frame    frame;
      moves = pixel_source.step(bus.s_pix_tready, bus.cycle + 1);
      if (pixel_source.presenting) begin
        bus.s_pix_tvalid_drive = 1'b1;
        bus.s_pix_tdata_drive  = pixel_source.current.data[63:0];
        bus.s_pix_tlast_drive  = pixel_source.current.last;
        bus.s_pix_tuser_drive  = pixel_source.current.user;
        if (!bus.s_pix_tready && pixel_source.current.no_stall) begin
          fail($sformatf("s_pix_tready low for a clip-free beat (frame tag %0d, beat %0d)",
                         pixel_source.current.tag, pixel_source.current.index));
        end
      end else begin
        bus.s_pix_tvalid_drive = 1'b0;
        bus.s_pix_tdata_drive  = {random.next(), random.next()};
        bus.s_pix_tlast_drive  = random.chance(50);
        bus.s_pix_tuser_drive  = random.chance(50);
      end
      if (moves) begin
        last_progress = bus.cycle;
        pixel_source.moved(bus.cycle + 1);
        frame = model.open_frame;
        if (model.p1_accept(pixel_source.current.data[63:0], pixel_source.current.last, pixel_source.current.user,
                            bus.cycle + 1, expected)) begin
          entry            = new();
          entry.beat       = expected;
          entry.accepted   = bus.cycle + 1;
          entry.frame      = model.open_frame != null ? model.open_frame : model.frames[model.frames.size() - 1];
          entry.beat_index = entry.frame.beats_seen - 1;
          entry.frame.pixel_beats.push_back(pixel_source.current.data[63:0]);
          entry.frame.accept_cycles.push_back(bus.cycle + 1);
          label_queue.push_back(entry);
          if (label_queue.size() > LABEL_FIFO) begin
            fail($sformatf("%0d pixel beats accepted without their label beats, above the label FIFO of %0d",
                           label_queue.size(), LABEL_FIFO));
          end
        end
        model.refresh_resolves();
      end
    endfunction

    // Drive the replay stream
    function automatic void drive_replays();
      bit             moves;
      hlr_replay_beat beat;
      moves = replay_source.step(bus.s_rpl_tready, bus.cycle + 1);
      if (replay_source.presenting) begin
        bus.s_rpl_tvalid_drive = 1'b1;
        bus.s_rpl_tdata_drive  = replay_source.current.data;
        bus.s_rpl_tlast_drive  = replay_source.current.last;
        bus.s_rpl_tuser_drive  = replay_source.current.user;
        if (!bus.s_rpl_tready && replay_source.current.no_stall) begin
          fail($sformatf("s_rpl_tready low for a replay beat that had to move (tag %0d, beat %0d)",
                         replay_source.current.tag, replay_source.current.index));
        end
      end else begin
        bus.s_rpl_tvalid_drive = 1'b0;
        bus.s_rpl_tdata_drive  = {random.next(), random.next(), random.next()};
        bus.s_rpl_tlast_drive  = random.chance(50);
        bus.s_rpl_tuser_drive  = random.chance(50);
      end
      if (moves) begin
        last_progress = bus.cycle;
        replay_source.moved(bus.cycle + 1);
        beat = model.p2_accept(replay_source.current.data, replay_source.current.last, replay_source.current.user,
                               bus.cycle + 1);
        if (model.model_error != "") begin
          fail(model.model_error);
          model.model_error = "";
        end
        output_queue.push_back(beat);
        if (output_queue.size() > OUTPUT_FIFO) begin
          fail($sformatf("%0d replay beats accepted without their output beats, above the output FIFO of %0d",
                         output_queue.size(), OUTPUT_FIFO));
        end
        model.refresh_resolves();
      end
    endfunction

    // Wait on clocks and streams
    task automatic clocks(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    task automatic pclocks(int count);
      repeat (count) @(negedge bus.pclk);
    endtask

    function automatic bit streams_idle();
      return pixel_source.idle() && replay_source.idle() && label_queue.size() == 0 && output_queue.size() == 0;
    endfunction

    task automatic wait_streams(longint limit = 200000);
      longint start = bus.cycle;
      while (!streams_idle()) begin
        @(negedge bus.clk);
        if (bus.cycle - start > limit) begin
          fail($sformatf("streams did not drain: %0d pixel and %0d replay beats queued, %0d label and %0d output beats missing",
                         pixel_source.queue.size(), replay_source.queue.size(), label_queue.size(), output_queue.size()));
          return;
        end
      end
      clocks(EVENT_DELAY + EVENT_SLACK + 16);
    endtask

    // APB master
    bit     apb_in_use     = 1'b0;
    longint apb_wait_until = 0;


    task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes,
                              output bit [31:0] read_data, output bit error);
      int waits = 0;
      while (apb_in_use) begin
        @(negedge bus.pclk);
      end
      apb_in_use = 1'b1;

      // Setup phase
      @(negedge bus.pclk);
      bus.apb_sel_drive    = 1'b1;
      bus.apb_enable_drive = 1'b0;
      bus.apb_write_drive  = write;
      bus.apb_addr_drive   = address;
      bus.apb_wdata_drive  = write ? data : random.next();
      bus.apb_strb_drive   = write ? strobes : 4'(random.next());
      bus.apb_prot_drive   = 3'(random.next());

      // Access phase
      // Sample ready at the falling edge, as it is registered and holds there until the rising edge.
      @(negedge bus.pclk);
      bus.apb_enable_drive = 1'b1;
      while (!bus.apb_ready) begin
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %h not ready after %0d cycles", address, waits));
          break;
        end
        @(negedge bus.pclk);
      end
      if (waits > 0 && bus.pcycle > apb_wait_until) begin
        fail($sformatf("APB transfer to %h took %0d wait states", address, waits));
      end
      read_data = bus.apb_rdata;
      error     = bus.apb_slverr;
      if (verbose) begin
        note($sformatf("APB %s %h data %h strobes %b: read %h slverr %b", write ? "write" : "read", address, data,
                       strobes, read_data, error));
      end

      // Return to idle
      @(negedge bus.pclk);
      drive_apb_idle();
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

    // Shadow of the registers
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

    // Write the settings and wait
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

    // Check events. Every certain occurrence since the last clear must appear, and nothing else may.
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
      now   = bus.cycle;
      quiet = events_quiet(now);
      event_checks++;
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

      // Check irq once quiet
      if (quiet) begin
        irq_checks++;
        pclocks(2);
        if (bus.irq != ((status[6:0] & shadow_irq_enable) != 0)) begin
          fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", where, bus.irq, status[6:0],
                         shadow_irq_enable));
        end
      end

      // Clear what was read
      if (status[6:0] != 0) begin
        reg_write(ADDR_IRQ_STATUS, status);
        for (int b = 0; b < EVENT_COUNT; b++) begin
          if (status[b]) begin
            clear_time[b] = bus.cycle;
          end
        end
        if (quiet) begin
          pclocks(3);
          if (bus.irq) begin
            fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", where));
          end
        end
      end

      // Drop expired occurrences
      foreach (model.occurrences[i]) begin
        occurrence_t occurrence = model.occurrences[i];
        if (occurrence.last == NEVER || occurrence.last + EVENT_SLACK >= clear_time[occurrence.bit_index]) begin
          kept.push_back(occurrence);
        end
      end
      model.occurrences = kept;
    endtask

    // Queue frames and replays
    task automatic queue_beats(hlr_image image, int first, int count, bit user_first, int gap_percent = 0,
                               int tag = 0, bit no_stall = 1'b0, bit paced = 1'b0, real nominal = 0.0);
      int per_line = image.width / 2;
      for (int beat = first; beat < first + count; beat++) begin
        stream_item_t item;
        item.data       = {16'd0, image.beat_data(beat, random.next())};
        item.last       = image.line_end(beat);
        item.user       = user_first && beat == first;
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

    task automatic queue_frame(hlr_image image, int gap_percent = 0, int tag = 0, bit no_stall = 1'b0,
                               bit paced = 1'b0, real nominal = 0.0);
      queue_beats(image, 0, image.beats(), 1'b1, gap_percent, tag, no_stall, paced, nominal);
    endtask

    // Wait for a frame's labels
    task automatic wait_labels(hlr_frame frame, longint limit = 200000);
      longint start = bus.cycle;
      while (!(frame.ended && frame.sent.size() == frame.beats_seen)) begin
        @(negedge bus.clk);
        if (bus.cycle - start > limit) begin
          fail($sformatf("labels of frame %0d never all arrived", frame.index));
          return;
        end
      end
    endtask

    // Replay with the block's labels
    task automatic queue_replay_beats(hlr_frame frame, int first, int count, bit user_first, int gap_percent = 0,
                                      int tag = 0, bit paced = 1'b0, real nominal = 0.0);
      for (int beat = first; beat < first + count; beat++) begin
        stream_item_t item;
        bit [63:0] pixels = frame.pixel_beats[beat];
        bit [19:0] labels = frame.sent[beat];
        item.data       = {labels[19:10], pixels[61:32], labels[9:0], pixels[29:0]};
        item.last       = (beat % frame.beats_per_line) == frame.beats_per_line - 1;
        item.user       = user_first && beat == first;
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

    task automatic queue_replay(hlr_frame frame, int gap_percent = 0, int tag = 0, bit paced = 1'b0,
                                real nominal = 0.0);
      wait_labels(frame);
      queue_replay_beats(frame, 0, frame.beats_seen, 1'b1, gap_percent, tag, paced, nominal);
    endtask

    // Queue beats outside a frame
    task automatic queue_stray(hlr_image image, int count);
      queue_beats(image, 0, count, 1'b0);
    endtask

    task automatic wait_pixels_sent();
      longint start = bus.cycle;
      while (!pixel_source.idle()) begin
        @(negedge bus.clk);
        if (bus.cycle - start > 200000) begin
          fail("pixel beats were never all accepted");
          return;
        end
      end
    endtask

    // Start a frame and replay
    task automatic frame_and_replay(hlr_image image, int gap_percent = 0, int replay_gap_percent = 0);
      int index = model.frames.size();
      queue_frame(image, gap_percent);
      wait_frame(index);
      queue_replay(model.frames[index], replay_gap_percent);
    endtask

    // Wait for a frame start
    task automatic wait_frame(int index);
      longint start = bus.cycle;
      while (model.frames.size() <= index) begin
        @(negedge bus.clk);
        if (bus.cycle - start > 200000) begin
          fail($sformatf("frame %0d never started", index));
          return;
        end
      end
    endtask

    // Apply the power-on reset
    task automatic power_on();
      bus.rst_n_drive   = 1'b0;
      bus.presetn_drive = 1'b0;
      clocks(4);
      pclocks(3);
      @(posedge bus.clk);
      #(clk_period / 4.0);
      bus.rst_n_drive   = 1'b1;
      bus.presetn_drive = 1'b1;
      core_in_reset = 1'b0;
      apb_wait_until = bus.pcycle + 4;
      clocks(2);
    endtask

    function automatic void finish_run();
      note($sformatf("%0d label beats and %0d output beats compared, %0d of them rebuilt", label_sink.beats,
                     output_sink.beats, rebuilt_beats));
      note($sformatf("%0d event checks, %0d of them with irq levels", event_checks, irq_checks));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%s: %0d errors", test_name, errors);
        $display("BENCH FAIL");
      end
      $finish(0);
    endfunction

    // Test runs
    task automatic run_workload();
      hlr_image images[3];
      real      frame_period = 10.0 * LINE_PERIOD;
      real      start;
      bit [31:0] value;

      note("1080p60 line timing, three 1920x6 frames, the last with a clipped band, replayed one frame later");
      configure(1920, 6, 1000, 2, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      for (int k = 0; k < 3; k++) begin
        images[k] = new(1920, 6);
        fill_background(images[k], random, 1000);
        add_highlights(images[k], random, 1000, 14);
      end

      // Clip two full lines, which have nothing to merge and must keep the line rate.
      add_speckle(images[2], random, 1000, 0, 2, 1920, 2, 100);

      // Queue paced frames and replays
      start = real'(bus.cycle + 20);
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

      // Check events and registers
      wait_streams(400000);
      check_events("after the workload", 7'b0000111);
      reg_expect(ADDR_LABEL_COUNT, 32'(model.last_label_count), "LABEL_COUNT after the workload");
      reg_read(ADDR_RESOLVE_CYCLES, value);
      note($sformatf("last resolve took %0d cycles", value));
      if (value == 0 || value > 20000) begin
        fail($sformatf("RESOLVE_CYCLES %0d out of range for %0d labels", value, model.last_label_count));
      end

      // Report latency and line timing
      $display("FIGURE p1_latency_max %0d", label_sink.latency_max);
      $display("FIGURE p2_latency_max %0d", output_sink.latency_max);
      $display("FIGURE late_lines %0d", pixel_source.late_lines);
      $display("FIGURE p1_start_wait_max %0d", label_sink.start_wait_max);
      $display("FIGURE p2_start_wait_max %0d", output_sink.start_wait_max);
      note($sformatf("%0d lines, %0d late, %0d stall cycles on s_pix, %0d and %0d frame starts waited in pass 1 and 2",
                     pixel_source.lines, pixel_source.late_lines, pixel_source.stall_cycles, label_sink.start_waits,
                     output_sink.start_waits));
      if (label_sink.measured == 0 || output_sink.measured == 0) begin
        fail("no beat was measured for latency");
      end
      if (pixel_source.late_lines != 0) begin
        fail($sformatf("%0d of %0d lines ended later than one 1080p60 line period after their start",
                       pixel_source.late_lines, pixel_source.lines));
      end
    endtask

    task automatic run_backtoback();
      hlr_image images[5];
      bit       clean[5] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
      int       odd_widths[2] = '{130, 66};
      longint   stalls_before;
      longint   busy_before;

      note("two pixels per cycle, clip-free frames must never stall");
      configure(1920, 4, 1000, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Draw five frames, three clip-free
      for (int k = 0; k < 5; k++) begin
        images[k] = new(1920, 4);
        fill_background(images[k], random, 1000);
        if (!clean[k]) begin
          add_highlights(images[k], random, 1000, 160);
        end
      end

      // Stream them back to back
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

      // Stream frames with an odd beat count a line, whose line-buffer writes must queue. A clip-free
      // frame may lose one cycle a line, as one bank then needs one access more a line than there are cycles.
      foreach (odd_widths[w]) begin
        int width = odd_widths[w];
        configure(width, 8, 1000, 1, 1'b1);
        for (int k = 0; k < 4; k++) begin
          hlr_image image = new(width, 8);
          int       index = model.frames.size();
          longint   cycles;
          fill_background(image, random, 1000);
          if (k % 2 == 1) begin
            add_highlights(image, random, 1000, 12);
          end
          queue_frame(image);
          wait_frame(index);
          wait_pixels_sent();
          cycles = model.frames[index].accept_cycles[image.beats() - 1] - model.frames[index].accept_cycles[0] + 1;
          note($sformatf("%0d x 8 frame%s: %0d beats in %0d cycles", width, (k % 2 == 1) ? " with highlights" : "",
                         image.beats(), cycles));
          if (k % 2 == 0 && cycles > image.beats() + image.height + 1) begin
            fail($sformatf("clip-free %0d x 8 frame took %0d cycles for %0d beats, more than one stall a line",
                           width, cycles, image.beats()));
          end
          queue_replay(model.frames[index]);
        end
      end
      wait_streams();
      check_events("after frames with an odd number of beats a line", 7'b0000111);
    endtask


    // Draw a highlight image
    function automatic hlr_image highlight_image(int width, int height, int clip_level, int spacing);
      hlr_image image = new(width, height);
      fill_background(image, random, clip_level);
      add_highlights(image, random, clip_level, spacing);
      return image;
    endfunction

    task automatic run_backpressure();
      hlr_image image;
      longint   stalls;

      note("output backpressure: one-cycle drops at every phase, long stretches and random ready");
      configure(128, 4, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Hold back the replays. Pass 1 must finish four frames and then hold the fifth until the replay
      // of the first.
      for (int k = 0; k < 5; k++) begin
        queue_frame(highlight_image(128, 4, 900, 12));
      end
      for (int k = 0; k < 4; k++) begin
        wait_frame(k);
        wait_labels(model.frames[k]);
      end
      clocks(3000);
      wait_frame(4);
      if (model.frames[4].sent.size() != 0 || model.frames[4].beats_seen > 1) begin
        fail($sformatf("pass 1 ran frame 4 (%0d beats in, %0d labels out) before the replay of frame 0",
                       model.frames[4].beats_seen, model.frames[4].sent.size()));
      end
      note("pass 1 holds the fifth frame while no replay comes");
      for (int k = 0; k < 5; k++) begin
        queue_replay(model.frames[k], 20);
      end
      wait_streams();
      check_events("after the stopped replay", 7'b0000111);

      // Drop ready at every phase
      for (int phase = 0; phase < 10; phase++) begin
        label_sink.ready_script.delete();
        output_sink.ready_script.delete();
        for (int i = 0; i < 600; i++) begin
          label_sink.ready_script.push_back((i % 10) != phase);
          output_sink.ready_script.push_back(((i + phase) % 7) != 0);
        end
        frame_and_replay(highlight_image(128, 4, 900, 12));
      end
      wait_streams();
      check_events("after the single-cycle drops", 7'b0000111);

      // Stall each output, then both
      for (int stretch = 0; stretch < 3; stretch++) begin
        longint replay_stalls;
        label_sink.ready_script.delete();
        output_sink.ready_script.delete();
        for (int i = 0; i < 900; i++) begin
          bit low = (i % 300) >= 40 && (i % 300) < 240;
          label_sink.ready_script.push_back(!(low && stretch != 1));
          output_sink.ready_script.push_back(!(low && stretch != 0));
        end
        stalls        = pixel_source.stall_cycles;
        replay_stalls = replay_source.stall_cycles;
        frame_and_replay(highlight_image(128, 4, 900, 10));
        frame_and_replay(highlight_image(128, 4, 900, 10));
        wait_streams();
        note($sformatf("stretch %0d: %0d s_pix and %0d s_rpl stall cycles", stretch, pixel_source.stall_cycles - stalls,
                       replay_source.stall_cycles - replay_stalls));
        if (stretch != 1 && pixel_source.stall_cycles - stalls < 100) begin
          fail("s_pix_tready did not hold the pixel stream while m_lbl_tready was low");
        end
        if (stretch != 0 && replay_source.stall_cycles - replay_stalls < 100) begin
          fail("s_rpl_tready did not hold the replay stream while m_rgb_tready was low");
        end
      end

      // Randomize ready and input gaps
      label_sink.ready_script.delete();
      output_sink.ready_script.delete();
      label_sink.ready_mode     = 1;
      output_sink.ready_mode    = 1;
      for (int k = 0; k < 6; k++) begin
        label_sink.ready_percent  = (k % 3 == 0) ? 30 : ((k % 3 == 1) ? 70 : 90);
        output_sink.ready_percent = (k % 2 == 0) ? 50 : 85;
        frame_and_replay(highlight_image(128, 4, 900, 8), (k % 2) * 30, (k % 3) * 20);
      end
      wait_streams();
      label_sink.ready_mode  = 0;
      output_sink.ready_mode = 0;
      check_events("after random backpressure", 7'b0000111);
      note($sformatf("%0d label and %0d output beats compared", label_sink.beats, output_sink.beats));
    endtask

    // Place isolated one-pixel highlights
    function automatic hlr_image dotted_image(int width, int height, int dots, int clip_level);
      hlr_image image = new(width, height);
      int placed = 0;
      fill_background(image, random, clip_level);
      for (int y = 0; y < height && placed < dots; y += 2) begin
        for (int x = 0; x < width && placed < dots; x += 2) begin
          image.set(x, y, hard_color(random, clip_level));
          placed++;
        end
      end
      return image;
    endfunction

    task automatic run_labels511();
      hlr_image  image;
      bit [31:0] value;
      int        resolve_cycles;
      hlr_frame  frame;

      note("511 separate highlights, then a frame that runs out of labels");
      configure(256, 8, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Fill and time 511 labels
      image = dotted_image(256, 8, 511, 900);
      frame_and_replay(image);
      wait_streams();
      frame = model.frames[0];
      if (frame.label_count != 511 || frame.overflow) begin
        fail($sformatf("the 511-label frame allocated %0d labels in the model", frame.label_count));
      end
      check_events("after 511 labels", 7'b0000111);
      reg_expect(ADDR_LABEL_COUNT, 32'd511, "LABEL_COUNT after 511 labels");
      reg_read(ADDR_RESOLVE_CYCLES, value);
      resolve_cycles = int'(value);
      $display("FIGURE resolve_cycles %0d", resolve_cycles);
      if (value != 32'd10226) begin
        fail($sformatf("RESOLVE_CYCLES %0d for 511 labels that are all roots, not the specified 10226",
                       resolve_cycles));
      end

      // Run out of labels, then let labeled and unlabeled pixels touch.
      configure(256, 16, 900, 1, 1'b1);
      image = dotted_image(256, 16, 512, 900);
      add_speckle(image, random, 900, 0, 7, 256, 9, 40);
      for (int x = 0; x < 256; x += 8) begin
        add_line(image, random, 900, x, 6, 0, 1, 10);
        add_line(image, random, 900, x + 3, 8, 1, 1, 6);
      end
      frame_and_replay(image);
      wait_streams();
      frame = model.frames[1];
      note($sformatf("overflow frame: %0d labels, %0d roots, %0d merges", frame.label_count, frame.root_count(),
                     frame.merges));
      if (!frame.overflow) begin
        fail("the overflow frame did not run out of labels in the model");
      end
      check_events("after the label overflow", 7'b0001111);
      reg_expect(ADDR_LABEL_COUNT, 32'd511, "LABEL_COUNT after the overflow frame");

      // Check labels restart from 1
      configure(256, 4, 900, 1, 1'b1);
      frame_and_replay(highlight_image(256, 4, 900, 12));
      wait_streams();
      check_events("after the frame that follows the overflow", 7'b0000111);
      reg_expect(ADDR_LABEL_COUNT, 32'(model.frames[2].label_count), "LABEL_COUNT after the overflow");
    endtask

    // Draw merge-heavy images
    function automatic hlr_image stripe_image(int width, int height, int clip_level);
      hlr_image image = new(width, height);
      fill_background(image, random, clip_level);
      for (int x = 0; x < width; x += 4) begin
        add_line(image, random, clip_level, x, 0, 0, 1, height - 1);
      end
      add_line(image, random, clip_level, 0, height - 1, 1, 0, width);
      return image;
    endfunction

    function automatic hlr_image lattice_image(int width, int height, int clip_level);
      hlr_image image = new(width, height);
      fill_background(image, random, clip_level);
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          if ((x + y) % 4 == 0 || (x - y + 4 * height) % 4 == 0) begin
            image.set(x, y, hard_color(random, clip_level));
          end
        end
      end
      return image;
    endfunction

    function automatic hlr_image checker_image(int width, int height, int clip_level);
      hlr_image image = new(width, height);
      fill_background(image, random, clip_level);
      add_checker(image, random, clip_level, 0, 0, width, height);
      return image;
    endfunction

    task automatic run_merges();
      longint stalls;
      longint busy;
      longint total_stalls = 0;
      longint total_busy = 0;
      string  names[7] = '{"stripes", "lattice", "checkerboard", "speckle", "teeth", "ladder", "comb"};

      note("full merge queue: stripes, a diagonal lattice and a clipped checkerboard, then timed merge lines");
      configure(256, 16, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      for (int k = 0; k < 4; k++) begin
        hlr_image image;
        int index = model.frames.size();
        case (k)
          0:       image = stripe_image(256, 16, 900);
          1:       image = lattice_image(256, 16, 900);
          2:       image = checker_image(256, 16, 900);
          default: begin
            image = new(256, 16);
            fill_background(image, random, 900);
            add_speckle(image, random, 900, 0, 0, 256, 16, 45);
          end
        endcase
        stalls = pixel_source.stall_cycles;
        busy   = pixel_source.busy_cycles;
        queue_frame(image);
        wait_frame(index);
        wait_pixels_sent();
        total_stalls += pixel_source.stall_cycles - stalls;
        total_busy   += pixel_source.busy_cycles - busy;
        note($sformatf("%s: %0d labels, %0d roots, %0d merges, %0d of %0d cycles stalled", names[k],
                       model.frames[index].label_count, model.frames[index].root_count(), model.frames[index].merges,
                       pixel_source.stall_cycles - stalls, pixel_source.busy_cycles - busy));
        queue_replay(model.frames[index]);
      end
      wait_streams();
      check_events("after the merge frames", 7'b0000111);
      $display("FIGURE merge_stall_pct %0.2f", 100.0 * real'(total_stalls) / real'(total_busy));

      // Time merge-only lines
      for (int k = 0; k < 3; k++) begin
        hlr_image image;
        int       index = model.frames.size();
        case (k)
          0:       image = teeth_image(256, 4, 900);
          1:       image = ladder_image(256, 6, 900);
          default: image = comb_image(256, 900);
        endcase
        configure(256, image.height, 900, 1, 1'b1);
        queue_frame(image);
        wait_frame(index);
        wait_pixels_sent();
        check_merge_rates(model.frames[index], names[4 + k]);
        queue_replay(model.frames[index]);
        wait_streams();

        // Bound the ladder's resolve
        if (k == 1) begin
          check_star_resolve(model.frames[index]);
        end
      end
      if (merge_lines_timed < 5) begin
        fail($sformatf("only %0d lines were timed against the merge rates", merge_lines_timed));
      end
      check_events("after the merge rate frames", 7'b0000111);
      run_scattered_clusters();
    endtask

    // Use speckle below the percolation density, which leaves many separate clusters that each merge
    // inside themselves and have their own border colors, so a root found in the wrong cluster changes
    // the rebuilt pixels. The bursts of merges keep the engine busy, so that prefetches wait in stage N.
    task automatic run_scattered_clusters();
      int links = 0;
      int roots = 0;

      note("scattered clusters that merge inside themselves");
      configure(256, 16, 900, 1, 1'b1);
      for (int k = 0; k < 8; k++) begin
        hlr_image image = new(256, 16);
        hlr_frame frame;
        int       index = model.frames.size();
        fill_background(image, random, 900);
        add_speckle(image, random, 900, 0, 0, 256, 16, 35);
        queue_frame(image);
        wait_frame(index);
        wait_pixels_sent();
        frame = model.frames[index];
        note($sformatf("clusters %0d: %0d labels, %0d roots, %0d merges", k, frame.label_count, frame.root_count(),
                       frame.merges));
        links += frame.label_count - frame.root_count();
        roots += frame.root_count();
        queue_replay(frame);
      end
      wait_streams();

      // Check the cluster counts
      if (roots < 8 * 40 || links < 8 * 40) begin
        fail($sformatf("the speckle frames made %0d roots and %0d links, too few separate merging clusters",
                       roots, links));
      end
      check_events("after the scattered clusters", 7'b0000111);
    endtask

    // Bound a one-root resolve. Flattening and folding take 3 cycles a label for a root or a child of
    // the last root, and 511 roots resolve in 10,226 cycles, so the divide pass takes at most 17 cycles
    // a label. A child needs no division, so one root and its children resolve within 20 cycles a label
    // plus the 6 cycles of the 511-root figure that no label accounts for.
    task automatic check_star_resolve(hlr_frame frame);
      bit [31:0] value;
      int        labels = frame.label_count;
      if (frame.root_count() != 1) begin
        fail($sformatf("the star frame has %0d roots in the model, not one", frame.root_count()));
      end
      reg_read(ADDR_RESOLVE_CYCLES, value);
      note($sformatf("%0d labels of one root resolved in %0d cycles", labels, value));
      if (value < 3 * labels || value > 20 * labels + 6) begin
        fail($sformatf("RESOLVE_CYCLES %0d for %0d labels of one root, outside %0d to %0d", value, labels, 3 * labels,
                       20 * labels + 6));
      end
    endtask

    // Merge line timing
    // A merge with a find read and a link takes 2.5 cycles, and a merge of two labels already in one
    // set, one of them in the last request, takes 1.5. Only lines that allocate and update nothing and
    // have at most one other merge (4.5 cycles) are timed. The 64 cycles of slack cover what earlier
    // lines left queued, either the deepest merge queue and four stages at 2.5 cycles (50) or eight
    // statistics bundles at two cycles (40), which drain together, plus the registered ready.
    localparam real LINK_MERGE_CYCLES = 2.5;
    localparam real NEAR_MERGE_CYCLES = 1.5;
    localparam real OTHER_MERGE_CYCLES = 4.5;
    localparam int  MERGE_LINE_SLACK  = 64;

    int merge_lines_timed = 0;

    function automatic void check_merge_rates(hlr_frame frame, string name);
      int     merges;
      int     other;
      real    work;
      longint bound;
      longint cycles;
      for (int line = 1; line < frame.settings.height; line++) begin
        merges = frame.line_merges[line];
        other  = merges - frame.line_links[line] - frame.line_near[line];
        if (merges > 0 && other <= 1 && frame.line_updates[line] == 0 && frame.line_allocations[line] == 0) begin
          work   = LINK_MERGE_CYCLES * frame.line_links[line] + NEAR_MERGE_CYCLES * frame.line_near[line]
                   + OTHER_MERGE_CYCLES * other;
          bound  = longint'($ceil(work > real'(frame.beats_per_line) ? work : real'(frame.beats_per_line)))
                   + MERGE_LINE_SLACK;
          cycles = line_cycles(frame, line);
          merge_lines_timed++;
          note($sformatf("%s line %0d: %0d merges (%0d linking), %0d beats in %0d cycles, bound %0d", name, line,
                         merges, frame.line_links[line], frame.beats_per_line, cycles, bound));
          if (cycles > bound) begin
            fail($sformatf("%s line %0d took %0d cycles for %0d merges, above the %0d that the merge rates allow",
                           name, line, cycles, merges, bound));
          end
        end
      end
    endfunction

    // Draw stripes every four columns, closed by a full bottom line. A dot between the stripes two
    // lines up counts the pixels that the bottom line would otherwise count.
    function automatic hlr_image teeth_image(int width, int height, int clip_level);
      hlr_image image = new(width, height);
      fill_background(image, random, clip_level);
      for (int x = 0; x < width; x += 4) begin
        add_line(image, random, clip_level, x, 0, 0, 1, height - 1);
        image.set(x + 2, height - 3, hard_color(random, clip_level));
      end
      add_line(image, random, clip_level, 0, height - 1, 1, 0, width);
      return image;
    endfunction

    // Draw a bar with teeth every eight columns and three dots between each pair of teeth, closed by a
    // full line and repeated once. Each full line then merges a tooth, the dots in turn and the next
    // tooth, the second time with every label already in one set.
    function automatic hlr_image comb_image(int width, int clip_level);
      hlr_image image = new(width, 6);
      fill_background(image, random, clip_level);
      add_line(image, random, clip_level, 0, 0, 1, 0, width);
      for (int x = 0; x < width; x += 8) begin
        image.set(x, 1, hard_color(random, clip_level));
        for (int y = 2; y < 6; y += 2) begin
          for (int dx = 0; dx < 8; dx += 2) begin
            image.set(x + dx, y, hard_color(random, clip_level));
          end
        end
      end
      add_line(image, random, clip_level, 0, 3, 1, 0, width);
      add_line(image, random, clip_level, 0, 5, 1, 0, width);
      return image;
    endfunction

    // Draw dots on even columns and clip every odd line, so that the odd lines merge and update nothing.
    function automatic hlr_image ladder_image(int width, int height, int clip_level);
      hlr_image image = new(width, height);
      fill_background(image, random, clip_level);
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          if (y % 2 == 1 || x % 2 == 0) begin
            image.set(x, y, hard_color(random, clip_level));
          end
        end
      end
      return image;
    endfunction

    // Measure one line's cycles
    function automatic longint line_cycles(hlr_frame frame, int line);
      int first = line * frame.beats_per_line;
      return frame.accept_cycles[first + frame.beats_per_line - 1] - frame.accept_cycles[first] + 1;
    endfunction

    // Merge queue reservations
    // From depth 6 up, clipped rows that take N's label have nothing for the merge queue and must
    // keep one beat per cycle, and a row of merges within one set, one label of each in the last
    // request, must keep the engine's 1.5 cycles a merge within MERGE_RATE_PERCENT. Below depth 6
    // the reservations bound both, to the stalls per clipped row of 256 beats and the cycles a
    // merge that the specification gives for depths 4 and 5. A bench built without a depth runs
    // the RTL's default, 8.
`ifdef HLR_MERGE_QUEUE_DEPTH
    localparam int  RATE_DEPTH = `HLR_MERGE_QUEUE_DEPTH;
`else
    localparam int  RATE_DEPTH = 8;
`endif
    localparam real MERGE_RATE_PERCENT   = 2.0;
    localparam int  SHALLOW_ROW_STALLS   = (RATE_DEPTH == 4) ? 64 : 0;
    localparam real SHALLOW_MERGE_CYCLES = (RATE_DEPTH == 4) ? 2.0 : 1.6;

    task automatic check_clipped_rows();
      hlr_image image = new(512, 8);
      hlr_frame frame;
      int       index;
      int       beats;
      longint   cycles;
      longint   total = 0;

      note("512 x 8 frame, rows 0 to 3 clipped, streamed at one beat per cycle");
      configure(512, 8, 900, 0, 1'b1);
      fill_color(image, make_color(400, 500, 600));
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 512; x++) begin
          image.set(x, y, make_color(1023, 1023, 1023));
        end
      end

      // Stream with the banks free
      wait_streams();
      index = model.frames.size();
      queue_frame(image);
      wait_frame(index);
      wait_pixels_sent();
      frame = model.frames[index];
      beats = frame.beats_per_line;

      // Check rows 1 to 3 take N's label
      for (int row = 1; row < 4; row++) begin
        if (frame.line_allocations[row] != 0 || frame.line_merges[row] != 0 || frame.line_updates[row] != 0) begin
          fail($sformatf("clipped row %0d has %0d allocations, %0d merges and %0d updates in the model, not none",
                         row, frame.line_allocations[row], frame.line_merges[row], frame.line_updates[row]));
        end
      end

      // Count each row's stall cycles
      // The source presents a beat in every cycle, so every cycle between two acceptances is a stall.
      // Each row runs to the first beat of the next, and row 3 to its own last beat.
      for (int row = 0; row < 4; row++) begin
        int first;
        first = row * beats;
        if (row < 3) begin
          cycles = frame.accept_cycles[first + beats] - frame.accept_cycles[first];
        end else begin
          cycles = frame.accept_cycles[first + beats - 1] - frame.accept_cycles[first] + 1;
        end
        total += cycles - beats;
        note($sformatf("clipped row %0d: %0d beats in %0d cycles, %0d stalls, %0.2f beats per cycle", row, beats,
                       cycles, cycles - beats, real'(beats) / real'(cycles)));
      end
      $display("FIGURE merge_rate_clipped_stalls %0d", total);
      if (RATE_DEPTH >= 6 && total != 0) begin
        fail($sformatf("s_pix_tready was low in %0d cycles of clipped rows 0 to 3, which need no merge", total));
      end
      if (RATE_DEPTH < 6 && (total < 4 * SHALLOW_ROW_STALLS - 8 || total > 4 * SHALLOW_ROW_STALLS + 8)) begin
        fail($sformatf("s_pix_tready was low in %0d cycles of clipped rows 0 to 3 at depth %0d, not %0d within 8",
                       total, RATE_DEPTH, 4 * SHALLOW_ROW_STALLS));
      end
      queue_replay(frame);
      wait_streams();
    endtask

    task automatic check_merge_rows();
      hlr_image image = new(1000, 6);
      hlr_frame frame;
      int       index;
      int       beats;
      int       merges;
      longint   link_cycles;
      longint   near_cycles;
      real      target;

      note("1000 x 6 frame, 499 merges of separate sets in row 1 and 499 within one set in row 3");
      configure(1000, 6, 900, 0, 1'b1);
      fill_color(image, make_color(400, 500, 600));
      for (int y = 0; y < 6; y++) begin
        for (int x = 0; x < 1000; x++) begin
          if (y % 2 == 1 || x % 2 == 1) begin
            image.set(x, y, make_color(1023, 1023, 1023));
          end
        end
      end

      // Stream with the banks free
      wait_streams();
      index = model.frames.size();
      queue_frame(image);
      wait_frame(index);
      wait_pixels_sent();
      frame  = model.frames[index];
      beats  = frame.beats_per_line;
      merges = beats - 1;

      // Check the merges each row was built for
      if (frame.label_count != beats || frame.line_merges[1] != merges || frame.line_links[1] != merges
          || frame.line_merges[3] != merges || frame.line_links[3] != 0 || frame.line_updates[3] != 0
          || frame.line_allocations[3] != 0) begin
        fail($sformatf("the model has %0d labels, row 1 %0d merges (%0d linking), row 3 %0d merges (%0d linking), %0d updates and %0d allocations",
                       frame.label_count, frame.line_merges[1], frame.line_links[1], frame.line_merges[3],
                       frame.line_links[3], frame.line_updates[3], frame.line_allocations[3]));
      end

      // Time rows 1 and 3
      // A row runs from the acceptance of its first beat to that of the next row's first beat. The first
      // beat of each row makes no merge and takes one cycle.
      link_cycles = frame.accept_cycles[2 * beats] - frame.accept_cycles[beats];
      near_cycles = frame.accept_cycles[4 * beats] - frame.accept_cycles[3 * beats];
      target      = (RATE_DEPTH >= 6 ? NEAR_MERGE_CYCLES : SHALLOW_MERGE_CYCLES) * merges + real'(beats - merges);
      note($sformatf("row 1: %0d merges of separate sets in %0d cycles, %0.2f a merge (stated %0.1f, no bound)",
                     merges, link_cycles, real'(link_cycles - (beats - merges)) / real'(merges), LINK_MERGE_CYCLES));
      note($sformatf("row 3: %0d merges within one set in %0d cycles, %0.2f a merge, bound %0.1f within %0.0f%%",
                     merges, near_cycles, real'(near_cycles - (beats - merges)) / real'(merges), target,
                     MERGE_RATE_PERCENT));
      $display("FIGURE merge_rate_link_row_cycles %0d", link_cycles);
      $display("FIGURE merge_rate_near_row_cycles %0d", near_cycles);
      if (real'(near_cycles) > target * (1.0 + MERGE_RATE_PERCENT / 100.0)
          || real'(near_cycles) < target * (1.0 - MERGE_RATE_PERCENT / 100.0)) begin
        fail($sformatf("row 3 took %0d cycles for %0d merges within one set, not %0.1f within %0.0f%%", near_cycles,
                       merges, target, MERGE_RATE_PERCENT));
      end
      queue_replay(frame);
      wait_streams();
    endtask

    task automatic run_merge_rate();
      note("merge queue reservations: clipped rows without merges, then rows of merges at the engine's rates");
`ifdef HLR_MERGE_QUEUE_DEPTH
      note($sformatf("merge queue depth %0d", `HLR_MERGE_QUEUE_DEPTH));
`endif
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      check_clipped_rows();
      check_merge_rows();
      check_events("after the merge rate frames", 7'b0000111);
    endtask


    // Report a label's root
    function automatic void show_root(hlr_frame frame, int label, string what);
      int     root  = frame.root[label];
      entry_t entry = frame.folded[root];
      note($sformatf("%s: label %0d, root %0d, count %0d, channels %h %h %h, word %h", what, label,
                     root, entry.count, entry.red, entry.green, entry.blue, frame.words[label]));
    endfunction

    task automatic run_statistics();
      hlr_image image;
      hlr_frame frame;
      int       index;

      note("statistics: shift growth, folds that overflow, stale entries, minimum samples, zero references");
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Push the border sums past 2^16 many times, then change their color.
      configure(1920, 3, 1010, 1, 1'b1);
      image = new(1920, 3);
      fill_color(image, make_color(300, 300, 300));
      for (int x = 0; x <= 1048; x++) begin
        image.set(x, 0, make_color(500, 1000, 200 + x % 7));
        image.set(x, 2, make_color(x < 523 ? 1000 : 500, 1000, 190 + x % 5));
      end
      image.set(0, 1, make_color(500, 1000, 200));
      image.set(1048, 1, make_color(1000, 1000, 210));
      for (int x = 1; x <= 1047; x++) begin
        image.set(x, 1, make_color(700, 1023, 300));
      end
      index = model.frames.size();
      frame_and_replay(image);
      frame = model.frames[index];
      show_root(frame, 1, "long bar");
      if (entry_shift(frame.folded[1]) < 3) begin
        fail($sformatf("the long bar reached shift %0d in the model, not 3", entry_shift(frame.folded[1])));
      end

      // Overflow a two-label fold
      configure(1920, 4, 1010, 1, 1'b1);
      image = new(1920, 4);
      fill_color(image, make_color(950, 1000, 900));
      for (int x = 1; x <= 900; x++) begin
        image.set(x, 1, make_color(1023, 800, 700));
      end
      for (int x = 1000; x <= 1900; x++) begin
        image.set(x, 1, make_color(1023, 800, 700));
      end
      for (int x = 899; x <= 1001; x++) begin
        image.set(x, 2, make_color(1023, 800, 700));
      end
      index = model.frames.size();
      frame_and_replay(image);
      frame = model.frames[index];
      show_root(frame, 2, "second bar");
      if (frame.root[2] != 1 || entry_shift(frame.entries[1]) == entry_shift(frame.folded[1])) begin
        fail("the two bars did not fold with an overflow in the model");
      end

      // Merge a long bar under a small earlier label, so that the child has the larger shift.
      configure(1920, 3, 1010, 1, 1'b1);
      image = new(1920, 3);
      fill_color(image, make_color(300, 320, 340));
      image.set(0, 0, make_color(1023, 800, 700));
      for (int x = 0; x < 4; x++) begin
        image.set(x, 1, make_color(1023, 800, 700));
      end
      for (int x = 4; x <= 1900; x++) begin
        image.set(x, 0, make_color(1023, 800, 700));
      end
      index = model.frames.size();
      frame_and_replay(image);
      frame = model.frames[index];
      show_root(frame, 2, "bar under a small root");
      if (frame.root[2] != 1 || entry_shift(frame.entries[2]) <= entry_shift(frame.entries[1])) begin
        fail("the bar did not fold into a small root with a larger shift in the model");
      end

      // Give labels samples, then reuse them without samples in the same bank.
      configure(64, 2, 1010, 1, 1'b1);
      image = new(64, 2);
      fill_color(image, make_color(1000, 300, 300));
      for (int x = 2; x < 64; x += 6) begin
        image.set(x, 0, make_color(1023, 1023, 1023));
      end
      frame_and_replay(image);
      frame_and_replay(image);
      image = new(64, 2);
      fill_color(image, make_color(1023, 1023, 1023));
      frame_and_replay(image);
      frame_and_replay(image);
      configure(64, 2, 1010, 0, 1'b1);
      image = new(64, 2);
      fill_color(image, make_color(1023, 1023, 1023));
      image.set(10, 0, make_color(1000, 300, 300));
      frame_and_replay(image);
      index = model.frames.size() - 1;
      show_root(model.frames[index], 2, "label without samples");
      if (model.frames[index].entries[2].count != 0 || model.frames[index].root[2] != 1
          || model.frames[index - 2].entries[1].count != 0 || model.frames[index - 4].entries[2].count == 0) begin
        fail("the frames for stale entries do not have the labels without samples they were built for");
      end
      frame_and_replay(image);

      // Test the minimum sample count
      for (int minimum = 3; minimum <= 15; minimum += 4) begin
        configure(64, 3, 1010, minimum, 1'b1);
        image = new(64, 3);
        fill_color(image, make_color(400, 1000, 200));
        image.set(0, 0, make_color(400, 1023, 250));
        image.set(10, 0, make_color(400, 1023, 250));
        image.set(20, 1, make_color(400, 1023, 250));
        image.set(30, 1, make_color(400, 1023, 250));
        image.set(31, 1, make_color(400, 1023, 250));
        for (int x = 40; x <= 46; x++) begin
          image.set(x, 1, make_color(400, 1023, 250));
        end
        image.set(63, 2, make_color(400, 1023, 250));
        frame_and_replay(image);
      end

      // Fold two labels whose counts add to a sum with bit 2 clear
      // The second frame sets the minimum to that sum with bit 2 set, so a fold that adds the
      // counts wrongly in that bit rebuilds a region that must pass through.
      configure(64, 2, 1010, 1, 1'b1);
      image = new(64, 2);
      fill_color(image, make_color(400, 1000, 200));
      image.set(10, 0, make_color(400, 1023, 250));
      image.set(12, 0, make_color(400, 1023, 250));
      image.set(11, 1, make_color(400, 1023, 250));
      image.set(13, 1, make_color(400, 1023, 250));
      index = model.frames.size();
      frame_and_replay(image);
      frame = model.frames[index];
      show_root(frame, 2, "two-label fold");
      if (frame.root[2] != 1 || frame.entries[1].count == 0 || frame.entries[2].count == 0
          || frame.folded[1].count >= 15 || (frame.folded[1].count & 4) != 0) begin
        fail($sformatf("the two-label fold has counts %0d and %0d in the model, not a sum with bit 2 clear",
                       frame.entries[1].count, frame.entries[2].count));
      end
      configure(64, 2, 1010, frame.folded[1].count | 4, 1'b1);
      frame_and_replay(image);

      // Saturate against a reference sum of 1
      configure(64, 1, 1010, 1, 1'b1);
      image = new(64, 1);
      fill_color(image, make_color(400, 500, 600));
      image.set(0, 0, make_color(1023, 1023, 250));
      image.set(1, 0, make_color(1000, 1000, 1));
      index = model.frames.size();
      frame_and_replay(image);
      show_root(model.frames[index], 1, "reference sum of 1");
      if (model.frames[index].words[1] != {2'd3, 15'h7fff, 15'h7fff}) begin
        fail($sformatf("the region with a blue sum of 1 has the word %h in the model, not both ratios saturated",
                       model.frames[index].words[1]));
      end

      // Zero and tied reference sums
      configure(64, 3, 1010, 1, 1'b1);
      image = new(64, 3);
      fill_color(image, make_color(500, 500, 500));
      for (int x = 0; x < 3; x++) begin
        for (int y = 0; y < 3; y++) begin
          image.set(4 + x, y, make_color(600, 400, 0));
          image.set(16 + x, y, make_color(300, 700, 300));
          image.set(28 + x, y, make_color(200, 900, 600));
          image.set(40 + x, y, make_color(0, 0, 0));
        end
      end
      image.set(5, 1, make_color(1023, 1023, 900));
      image.set(17, 1, make_color(800, 1023, 1023));
      image.set(29, 1, make_color(1023, 1023, 1023));
      image.set(41, 1, make_color(1023, 500, 500));
      image.set(53, 1, make_color(1023, 1023, 1023));
      frame_and_replay(image);
      wait_streams();
      check_events("after the statistics frames", 7'b0000111);
    endtask

    task automatic run_border();
      hlr_image image;
      int       index;
      int       green_roots;
      int       clip_levels[5] = '{1023, 800, 600, 1000, 950};

      note("border samples counted once, green rebuilt from red or blue, clip level changes");
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Share border pixels between blobs
      configure(128, 10, 900, 1, 1'b1);
      for (int k = 0; k < 3; k++) begin
        image = new(128, 10);
        for (int y = 0; y < 10; y++) begin
          for (int x = 0; x < 128; x++) begin
            image.set(x, y, make_color((x * 13 + y * 71) % 880, (x * 29 + y * 5) % 890, (x * 7 + y * 97) % 870));
          end
        end
        for (int x = 4; x < 120; x += 14) begin
          add_line(image, random, 900, x, 1, 0, 1, 7);
          add_line(image, random, 900, x + 2, 1, 0, 1, 7);
          add_ellipse(image, random, 900, x + 7, 5, 1, 1);
          image.set(x + 9, 1 + k, make_color(950, 100, 100));
        end
        frame_and_replay(image, 20, 20);
      end

      // Clip only the green channel
      image = new(128, 10);
      for (int y = 0; y < 10; y++) begin
        for (int x = 0; x < 128; x++) begin
          image.set(x, y, make_color(200 + (x * 3) % 300, 850, 100 + (y * 37) % 300));
        end
      end
      for (int x = 3; x < 125; x += 9) begin
        add_ellipse(image, random, 900, x, 4 + x % 3, 2, 1);
        for (int y = 2; y < 8; y++) begin
          for (int dx = -2; dx <= 2; dx++) begin
            if (image.contains(x + dx, y) && green_of(image.get(x + dx, y)) >= 900) begin
              image.set(x + dx, y, make_color(150 + (x % 200), 1000 - x % 50, 80 + (x % 120)));
            end
          end
        end
      end
      index = model.frames.size();
      frame_and_replay(image);
      green_roots = 0;
      for (int label = 1; label <= model.frames[index].label_count; label++) begin
        if (model.frames[index].words[label][31:30] inside {2'd1, 2'd3}) begin
          green_roots++;
        end
      end
      note($sformatf("%0d labels take red or blue as their reference", green_roots));
      if (green_roots == 0) begin
        fail("no highlight of the green frame has red or blue as its reference");
      end

      // Vary clip level and rebuilding
      for (int k = 0; k < 5; k++) begin
        configure(128, 6, clip_levels[k], 1, k != 3);
        image = new(128, 6);
        for (int y = 0; y < 6; y++) begin
          for (int x = 0; x < 128; x++) begin
            image.set(x, y, make_color(590 + (x * 7 + y) % 440, 560 + (x * 3 + y * 11) % 470, 300 + (x + y) % 200));
          end
        end
        frame_and_replay(image);
      end
      wait_streams();
      check_events("after the border frames", 7'b0000111);
    endtask

    // Border sums of large regions
    // Every ratio must come within DRIFT_PERCENT of the ratio of the exact border sums. The test sees the
    // ratios only at m_rgb, through probe pixels of the region whose reference value puts both rebuilt
    // channels strictly between their clipped input and the output limit.
    localparam int     DRIFT_PERCENT = 2;
    localparam int     DRIFT_PROBES  = 12;
    localparam int     DRIFT_CLIPPED = 1023;
    localparam longint DRIFT_WAIT    = 2000000;

    function automatic bit clipped_color(int color, int clip_level);
      return red_of(color) >= clip_level || green_of(color) >= clip_level || blue_of(color) >= clip_level;
    endfunction

    // Label the regions and sum their borders
    function automatic exact_regions measure_regions(hlr_image image, int clip_level);
      exact_regions regions = new();
      int           offset_x[8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
      int           offset_y[8] = '{-1, -1, -1, 0, 0, 1, 1, 1};
      int           pending[$];
      regions.width  = image.width;
      regions.count  = 0;
      regions.region = new[image.width * image.height];
      foreach (regions.region[i]) begin
        regions.region[i] = -1;
      end

      // Flood each clipped region
      for (int start = 0; start < image.width * image.height; start++) begin
        if (regions.region[start] < 0 && clipped_color(image.pixels[start], clip_level)) begin
          regions.region[start] = regions.count;
          pending.push_back(start);
          while (pending.size() > 0) begin
            int pixel;
            int x;
            int y;
            pixel = pending.pop_back();
            x     = pixel % image.width;
            y     = pixel / image.width;
            for (int k = 0; k < 8; k++) begin
              int next;
              if (image.contains(x + offset_x[k], y + offset_y[k])) begin
                next = (y + offset_y[k]) * image.width + x + offset_x[k];
                if (regions.region[next] < 0 && clipped_color(image.pixels[next], clip_level)) begin
                  regions.region[next] = regions.count;
                  pending.push_back(next);
                end
              end
            end
          end
          regions.red.push_back(0);
          regions.green.push_back(0);
          regions.blue.push_back(0);
          regions.samples.push_back(0);
          regions.count++;
        end
      end

      // Count each border pixel once
      // The first clipped neighbor in the order NW, N, NE, W, E, SW, S, SE takes the pixel.
      for (int y = 0; y < image.height; y++) begin
        for (int x = 0; x < image.width; x++) begin
          int color;
          color = image.get(x, y);
          if (!clipped_color(color, clip_level)) begin
            for (int k = 0; k < 8; k++) begin
              int index;
              if (image.contains(x + offset_x[k], y + offset_y[k])
                  && clipped_color(image.get(x + offset_x[k], y + offset_y[k]), clip_level)) begin
                index = regions.region_at(x + offset_x[k], y + offset_y[k]);
                regions.red[index]     = regions.red[index] + red_of(color);
                regions.green[index]   = regions.green[index] + green_of(color);
                regions.blue[index]    = regions.blue[index] + blue_of(color);
                regions.samples[index] = regions.samples[index] + 1;
                break;
              end
            end
          end
        end
      end
      return regions;
    endfunction

    // Scale a ratio of sums in 4.11
    function automatic longint scaled_ratio(longint value, longint reference_sum, int percent);
      longint quotient;
      quotient = value * 2048 * percent / (reference_sum * 100);
      return (quotient > RATIO_LIMIT) ? RATIO_LIMIT : quotient;
    endfunction

    function automatic int rebuilt_channel(int value, int reference_value, longint ratio, int clip_level);
      longint product;
      if (value < clip_level) begin
        return value;
      end
      product = (longint'(reference_value) * ratio + 1024) >> 11;
      if (product < value) begin
        product = value;
      end
      return int'((product > OUTPUT_LIMIT) ? OUTPUT_LIMIT : product);
    endfunction

    task automatic check_border_drift(string name, hlr_image image, int clip_level, int probe_y, int probe_step);
      string        channel_names[3] = '{"red", "green", "blue"};
      string        ratio_names[2];
      exact_regions regions;
      hlr_frame     frame;
      int           target;
      longint       sums[3];
      int           reference_channel;
      int           channels[2];
      longint       exact[2];
      longint       low[2];
      longint       high[2];
      longint       measured_low[2];
      longint       measured_high[2];
      int           value_low;
      int           value_high;
      int           probe_x[DRIFT_PROBES];
      int           probe_value[DRIFT_PROBES];
      int           index;
      int           outside[2];
      longint       start;

      note($sformatf("%s: %0d x %0d frame, clip level %0d", name, image.width, image.height, clip_level));
      configure(image.width, image.height, clip_level, 1, 1'b1);

      // Sum the probed region's border
      regions = measure_regions(image, clip_level);
      target  = regions.region_at(0, probe_y);
      if (target < 0) begin
        fail($sformatf("%s: pixel (0, %0d) is not clipped, so no region can be probed", name, probe_y));
        return;
      end
      for (int c = 0; c < 3; c++) begin
        sums[c] = regions.channel_sum(target, c);
      end

      // Choose the reference and its ratios
      if (sums[1] <= sums[0] && sums[1] <= sums[2]) begin
        reference_channel = 1;
      end else if (sums[0] <= sums[2]) begin
        reference_channel = 0;
      end else begin
        reference_channel = 2;
      end
      channels[0] = (reference_channel == 0) ? 1 : 0;
      channels[1] = (reference_channel == 2) ? 1 : 2;
      if (sums[reference_channel] == 0) begin
        fail($sformatf("%s: the probed region's %s border sum is 0", name, channel_names[reference_channel]));
        return;
      end
      for (int j = 0; j < 2; j++) begin
        exact[j]       = scaled_ratio(sums[channels[j]], sums[reference_channel], 100);
        low[j]         = scaled_ratio(sums[channels[j]], sums[reference_channel], 100 - DRIFT_PERCENT);
        high[j]        = scaled_ratio(sums[channels[j]], sums[reference_channel], 100 + DRIFT_PERCENT);
        ratio_names[j] = $sformatf("%s/%s", channel_names[channels[j]], channel_names[reference_channel]);
      end
      note($sformatf("%s: %0d regions, the probed one with %0d border samples, sums %0d %0d %0d, exact %s %0d and %s %0d",
                     name, regions.count, regions.samples[target], sums[0], sums[1], sums[2], ratio_names[0], exact[0],
                     ratio_names[1], exact[1]));

      // Find the reference values that show both ratios
      value_low  = 0;
      value_high = 0;
      for (int value = 1; value < clip_level; value++) begin
        bit usable;
        usable = 1'b1;
        for (int j = 0; j < 2; j++) begin
          if (rebuilt_channel(DRIFT_CLIPPED, value, low[j], clip_level) <= DRIFT_CLIPPED
              || rebuilt_channel(DRIFT_CLIPPED, value, high[j], clip_level) >= OUTPUT_LIMIT) begin
            usable = 1'b0;
          end
        end
        if (usable && value_low == 0) begin
          value_low = value;
        end
        if (usable) begin
          value_high = value;
        end
      end
      if (value_low == 0) begin
        fail($sformatf("%s: no %s value below the clip level shows both ratios", name,
                       channel_names[reference_channel]));
        return;
      end

      // Place the probes
      // A probe keeps its other channels at 1023, so it stays clipped and the border sums do not change.
      for (int i = 0; i < DRIFT_PROBES; i++) begin
        int channel[3];
        probe_x[i]     = i * probe_step;
        probe_value[i] = value_low + (value_high - value_low) * i / (DRIFT_PROBES - 1);
        if (!image.contains(probe_x[i], probe_y) || regions.region_at(probe_x[i], probe_y) != target) begin
          fail($sformatf("%s: probe (%0d, %0d) is outside the probed region", name, probe_x[i], probe_y));
          return;
        end
        channel                    = '{DRIFT_CLIPPED, DRIFT_CLIPPED, DRIFT_CLIPPED};
        channel[reference_channel] = probe_value[i];
        image.set(probe_x[i], probe_y, make_color(channel[0], channel[1], channel[2]));
      end
      note($sformatf("%s: %0d probes in row %0d with %s from %0d to %0d", name, DRIFT_PROBES, probe_y,
                     channel_names[reference_channel], value_low, value_high));

      // Stream the frame
      start = bus.cycle;
      index = model.frames.size();
      queue_frame(image);
      wait_frame(index);
      frame = model.frames[index];
      wait_labels(frame, DRIFT_WAIT);
      note($sformatf("%s: %0d beats labeled in %0d cycles", name, frame.beats_seen, bus.cycle - start));

      // Replay it with its labels
      start = bus.cycle;
      captured_outputs.delete();
      capture_outputs = 1'b1;
      queue_replay(frame);
      wait_streams(DRIFT_WAIT);
      capture_outputs = 1'b0;
      note($sformatf("%s: %0d beats rebuilt in %0d cycles", name, captured_outputs.size(), bus.cycle - start));
      if (captured_outputs.size() != frame.beats_seen) begin
        fail($sformatf("%s: %0d output beats for a replay of %0d beats", name, captured_outputs.size(),
                       frame.beats_seen));
        return;
      end

      // Check each probe against the exact ratios
      for (int j = 0; j < 2; j++) begin
        outside[j]       = 0;
        measured_low[j]  = 0;
        measured_high[j] = RATIO_LIMIT;
      end
      for (int i = 0; i < DRIFT_PROBES; i++) begin
        int        beat;
        bit [35:0] pixel;
        bit [9:0]  field;
        beat  = probe_y * frame.beats_per_line + probe_x[i] / 2;
        pixel = (probe_x[i] % 2 == 0) ? captured_outputs[beat][35:0] : captured_outputs[beat][71:36];
        field = (probe_x[i] % 2 == 0) ? frame.sent[beat][9:0] : frame.sent[beat][19:10];
        if (!field[9] || field[8:0] == 0) begin
          fail($sformatf("%s: probe (%0d, %0d) has the label field %h", name, probe_x[i], probe_y, field));
        end
        if (int'(pixel[12 * (2 - reference_channel) +: 12]) != probe_value[i]) begin
          fail($sformatf("%s: probe (%0d, %0d) changed its reference value %0d to %0d", name, probe_x[i],
                         probe_y, probe_value[i], pixel[12 * (2 - reference_channel) +: 12]));
        end
        for (int j = 0; j < 2; j++) begin
          int rebuilt;
          int least;
          int most;
          rebuilt = int'(pixel[12 * (2 - channels[j]) +: 12]);
          least   = rebuilt_channel(DRIFT_CLIPPED, probe_value[i], low[j], clip_level);
          most    = rebuilt_channel(DRIFT_CLIPPED, probe_value[i], high[j], clip_level);

          // Narrow the ratio that the output allows
          if (rebuilt > DRIFT_CLIPPED
              && longint'(2048 * rebuilt - 1024 + probe_value[i] - 1) / probe_value[i] > measured_low[j]) begin
            measured_low[j] = longint'(2048 * rebuilt - 1024 + probe_value[i] - 1) / probe_value[i];
          end
          if (rebuilt < OUTPUT_LIMIT && longint'(2048 * rebuilt + 1023) / probe_value[i] < measured_high[j]) begin
            measured_high[j] = longint'(2048 * rebuilt + 1023) / probe_value[i];
          end
          if (rebuilt < least || rebuilt > most) begin
            outside[j]++;
            note($sformatf("%s: probe (%0d, %0d) with %s %0d rebuilt %s to %0d, outside %0d to %0d", name, probe_x[i],
                           probe_y, channel_names[reference_channel], probe_value[i], channel_names[channels[j]],
                           rebuilt, least, most));
          end
        end
      end

      // Report each ratio and its verdict
      for (int j = 0; j < 2; j++) begin
        note($sformatf("%s: %s measured %0d to %0d, exact %0d, allowed %0d to %0d: %s", name, ratio_names[j],
                       measured_low[j], measured_high[j], exact[j], low[j], high[j],
                       (outside[j] == 0) ? "within" : "outside"));
        $display("FIGURE border_drift_%s_%s_%s %0d to %0d, exact %0d", name, channel_names[channels[j]],
                 channel_names[reference_channel], measured_low[j], measured_high[j], exact[j]);
        if (outside[j] != 0) begin
          fail($sformatf("%s: %s measured %0d to %0d, outside %0d to %0d around the exact %0d (%0d of %0d probes)",
                         name, ratio_names[j], measured_low[j], measured_high[j], low[j], high[j], exact[j],
                         outside[j], DRIFT_PROBES));
        end
        if (measured_low[j] > measured_high[j]) begin
          fail($sformatf("%s: the probes do not agree on one %s ratio", name, ratio_names[j]));
        end
      end
    endtask

    // Clip row 0 and the even columns, so that each odd-column pixel below row 0 is one sample.
    function automatic hlr_image column_image(int width, int height, int color);
      hlr_image image = new(width, height);
      fill_color(image, color);
      for (int x = 0; x < width; x++) begin
        image.set(x, 0, make_color(1023, 1023, 1023));
      end
      for (int y = 1; y < height; y++) begin
        for (int x = 0; x < width; x += 2) begin
          image.set(x, y, make_color(1023, 1023, 1023));
        end
      end
      return image;
    endfunction

    // Draw a tooth every four columns from row 0 down, all joined by the last row.
    function automatic hlr_image tooth_comb_image(int width, int height, int color);
      hlr_image image = new(width, height);
      fill_color(image, color);
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x += 4) begin
          image.set(x, y, make_color(1023, 1023, 1023));
        end
      end
      for (int x = 0; x < width; x++) begin
        image.set(x, height - 1, make_color(1023, 1023, 1023));
      end
      return image;
    endfunction

    task automatic run_border_drift();
      int heights[4] = '{24, 48, 120, 400};
      int colors[4];

      note("border sums of large regions: each ratio within 2% of the exact border sums, seen at m_rgb");
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      watchdog_limit = 4000000;
      colors[0] = make_color(900, 450, 225);
      colors[1] = make_color(700, 250, 40);
      colors[2] = make_color(600, 300, 100);
      colors[3] = make_color(600, 300, 100);

      // Sum single samples of one color
      foreach (heights[k]) begin
        check_border_drift($sformatf("h%0d", heights[k]), column_image(512, heights[k], colors[k]), 1000, 0, 2);
      end

      // Fold teeth that miss the cache
      check_border_drift("comb", tooth_comb_image(256, 2047, make_color(1000, 500, 40)), 1010, 1023, 4);
      wait_streams();
      check_events("after the drift frames", 7'b0000111);
    endtask

    task automatic run_framing();
      hlr_image image;
      hlr_frame frame;
      int       index;

      note("framing: early tuser, beats outside a frame, tlast errors, pass-2 frame errors");
      configure(64, 4, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Send a clean frame
      frame_and_replay(highlight_image(64, 4, 900, 8));
      wait_streams();
      check_events("clean frame", 7'b0000111);

      // Drop beats outside a frame
      queue_stray(highlight_image(64, 4, 900, 8), 5);
      wait_streams();
      check_events("beats outside a frame", 7'b0010000);

      // Cut a frame with tuser
      index = model.frames.size();
      image = highlight_image(64, 4, 900, 6);
      queue_beats(image, 0, 50, 1'b1);
      image = highlight_image(64, 4, 900, 6);
      queue_frame(image);
      wait_frame(index + 1);
      wait_pixels_sent();
      wait_streams();
      if (model.frames[index].beats_seen != 50) begin
        fail("the cut frame did not end after 50 beats in the model");
      end
      check_events("early tuser in pass 1", 7'b0010001);

      // Replay the cut frame as it was written, so that the next tuser comes early in pass 2.
      queue_replay(model.frames[index]);
      queue_replay(model.frames[index + 1]);
      wait_streams();
      check_events("early tuser in pass 2", 7'b1000100);

      // Misplace tlast, then omit it
      index = model.frames.size();
      image = highlight_image(64, 4, 900, 8);
      queue_frame(image);
      pixel_source.queue[32 + 5].last = 1'b1;
      wait_frame(index);
      wait_labels(model.frames[index]);
      wait_streams();
      check_events("tlast on a wrong beat", 7'b0100001);
      image = highlight_image(64, 4, 900, 8);
      queue_frame(image);
      pixel_source.queue[2 * 32 - 1].last = 1'b0;
      wait_frame(index + 1);
      wait_labels(model.frames[index + 1]);
      wait_streams();
      check_events("tlast missing at a line end", 7'b0100001);

      // Replay past the frame end
      queue_replay(model.frames[index]);
      queue_replay_beats(model.frames[index], 40, 6, 1'b0);
      wait_streams();
      check_events("replay beats after the last beat", 7'b1000100);

      // Pair the next frame normally
      queue_replay(model.frames[index + 1]);
      frame_and_replay(highlight_image(64, 4, 900, 8));
      wait_streams();
      check_events("frames after the errors", 7'b0000111);
    endtask


    // Reset in mid-traffic. A reset is chosen after a rising edge and reaches the block after the next
    // falling edge.
    task automatic assert_core_reset();
      bus.rst_n_drive = 1'b0;
      core_in_reset   = 1'b1;
      pixel_source.flush();
      replay_source.flush();
      label_queue.delete();
      output_queue.delete();
      label_sink.clear();
      output_sink.clear();
      model.core_reset(bus.cycle);
    endtask

    task automatic release_core_reset();
      bus.rst_n_drive     = 1'b1;
      core_in_reset       = 1'b0;
      model.core_settings = shadow;
    endtask

    task automatic assert_apb_reset();
      bus.presetn_drive = 1'b0;
      shadow            = reset_settings();
      shadow_irq_enable = 7'd0;
      for (int b = 0; b < EVENT_COUNT; b++) begin
        clear_time[b] = bus.cycle;
      end
    endtask

    task automatic release_apb_reset();
      bus.presetn_drive = 1'b1;
      apb_wait_until    = bus.pcycle + 4;
    endtask

    // Pulse one or both resets
    task automatic reset_pulse(bit core, bit apb, int core_cycles, int apb_cycles);
      while (apb_in_use) begin
        @(negedge bus.pclk);
      end
      if (core) begin
        @(posedge bus.clk);
      end else begin
        @(posedge bus.pclk);
      end
      #(0.5);
      if (core) begin
        assert_core_reset();
      end
      if (apb) begin
        assert_apb_reset();
      end
      fork
        if (core) begin
          repeat (core_cycles) @(posedge bus.clk);
          #(0.5);
          release_core_reset();
        end
        if (apb) begin
          repeat (apb_cycles) @(posedge bus.pclk);
          #(0.5);
          release_apb_reset();
        end
      join
    endtask

    // Wait for a ready core
    task automatic wait_core_ready(string what);
      bit [31:0] status;
      int polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while ((status[0] || !status[1]) && polls < 100);
      if (status[0] || !status[1]) begin
        fail($sformatf("%s: STATUS %h, the core never became ready", what, status));
      end
      model.core_settings = shadow;
    endtask

    task automatic check_registers(string what);
      reg_expect(ADDR_ID, ID_VALUE, what);
      reg_expect(ADDR_CTRL, shadow_value(ADDR_CTRL), what);
      reg_expect(ADDR_CLIP_LEVEL, shadow_value(ADDR_CLIP_LEVEL), what);
      reg_expect(ADDR_FRAME_SIZE, shadow_value(ADDR_FRAME_SIZE), what);
      reg_expect(ADDR_MIN_SAMPLES, shadow_value(ADDR_MIN_SAMPLES), what);
      reg_expect(ADDR_IRQ_ENABLE, shadow_value(ADDR_IRQ_ENABLE), what);
    endtask

    task automatic run_apb();
      bit [11:0] writable[5] = '{ADDR_CTRL, ADDR_CLIP_LEVEL, ADDR_FRAME_SIZE, ADDR_MIN_SAMPLES, ADDR_IRQ_ENABLE};
      bit [11:0] read_only[4] = '{ADDR_ID, ADDR_STATUS, ADDR_LABEL_COUNT, ADDR_RESOLVE_CYCLES};
      bit [11:0] unlisted[10] = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006,
                                  12'h00B};
      int        sizes[10][2] = '{'{0, 0}, '{63, 1}, '{65, 2047}, '{1001, 5}, '{1920, 1080}, '{1921, 3},
                                  '{2047, 2046}, '{64, 0}, '{1000, 1}, '{127, 2048}};
      bit [31:0] value;
      bit [31:0] status;
      bit        error;
      bit        irq_seen;
      int        kept;
      int        cleared;
      hlr_image  image;

      note("register file: reset values, read and write, strobes, clamping, errors, W1C and irq");

      // Check the reset values
      wait_core_ready("after power-on");
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      reg_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
      reg_expect(ADDR_CLIP_LEVEL, 32'h3ff, "CLIP_LEVEL reset value");
      reg_expect(ADDR_FRAME_SIZE, 32'h0438_0780, "FRAME_SIZE reset value");
      reg_expect(ADDR_MIN_SAMPLES, 32'h1, "MIN_SAMPLES reset value");
      reg_expect(ADDR_STATUS, 32'h2, "STATUS once the core is ready");
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
      reg_expect(ADDR_LABEL_COUNT, 32'h0, "LABEL_COUNT before any frame");
      reg_expect(ADDR_RESOLVE_CYCLES, 32'h0, "RESOLVE_CYCLES before any frame");

      // Write with random strobes
      for (int i = 0; i < 40; i++) begin
        bit [11:0] address = writable[random.range(0, 4)];
        bit [3:0]  strobes = 4'(random.next());
        reg_write(address, random.next(), strobes);
        reg_expect(address, shadow_value(address), $sformatf("after a write with strobes %b", strobes));
      end
      check_registers("after the random writes");

      // Write each byte lane alone
      for (int lane = 0; lane < 4; lane++) begin
        foreach (writable[i]) begin
          reg_write(writable[i], random.next(), 4'(1 << lane));
        end
        check_registers($sformatf("after writes on byte lane %0d", lane));
      end

      // Clamp width and height
      foreach (sizes[i]) begin
        reg_write(ADDR_FRAME_SIZE, (32'(sizes[i][1]) << 16) | 32'(sizes[i][0]));
        reg_expect(ADDR_FRAME_SIZE, shadow_value(ADDR_FRAME_SIZE),
                   $sformatf("FRAME_SIZE written as %0d x %0d", sizes[i][0], sizes[i][1]));
      end
      reg_write(ADDR_FRAME_SIZE, 32'h0000_0400, 4'b0011);
      reg_expect(ADDR_FRAME_SIZE, shadow_value(ADDR_FRAME_SIZE), "FRAME_SIZE width written alone");

      // Check CONFIG_BUSY after writes
      wait_config("before the busy check");
      reg_write(ADDR_CLIP_LEVEL, 32'd777);
      reg_read(ADDR_STATUS, value);
      if (!value[0]) begin
        fail("CONFIG_BUSY low right after a CLIP_LEVEL write");
      end
      wait_config("after a CLIP_LEVEL write");
      reg_write(ADDR_IRQ_ENABLE, 32'h55);
      reg_read(ADDR_STATUS, value);
      if (value != 32'h2) begin
        fail($sformatf("STATUS %h after an IRQ_ENABLE write, expected 2", value));
      end

      // Write the read-only registers
      foreach (read_only[i]) begin
        bit [31:0] original;
        reg_read(read_only[i], original);
        reg_write(read_only[i], ~original);
        reg_expect(read_only[i], original, "read-only register after a write");
      end

      // Access unlisted addresses
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], value, 1'b1);
        if (value != 0) begin
          fail($sformatf("unlisted address %h reads %h", unlisted[i], value));
        end
        reg_write(unlisted[i], random.next(), 4'hf, 1'b1);
      end
      check_registers("after writes to unlisted addresses");

      // Check events and irq levels
      configure(64, 1, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      image = highlight_image(64, 1, 900, 8);
      frame_and_replay(image);
      queue_stray(image, 2);
      wait_streams();
      reg_read(ADDR_IRQ_STATUS, status);
      if (status != 32'h17) begin
        fail($sformatf("IRQ_STATUS %h after a frame, its replay and stray beats, expected 17", status));
      end
      pclocks(2);
      if (bus.irq) begin
        fail("irq high with every event disabled");
      end
      for (int b = 0; b < EVENT_COUNT; b++) begin
        reg_write(ADDR_IRQ_ENABLE, 32'(1 << b));
        pclocks(2);
        if (bus.irq != status[b]) begin
          fail($sformatf("irq %b with only event %0d enabled and IRQ_STATUS %h", bus.irq, b, status));
        end
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      reg_write(ADDR_IRQ_STATUS, 32'h7f, 4'b0000);
      reg_expect(ADDR_IRQ_STATUS, status, "IRQ_STATUS after a clear with no strobes");
      reg_write(ADDR_IRQ_STATUS, 32'h0);
      reg_expect(ADDR_IRQ_STATUS, status, "IRQ_STATUS after writing zeros");
      reg_write(ADDR_IRQ_STATUS, 32'h10);
      reg_expect(ADDR_IRQ_STATUS, status & 32'h6f, "IRQ_STATUS after clearing bit 4");
      reg_write(ADDR_IRQ_STATUS, 32'hffff_ffff);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing every bit");
      pclocks(2);
      if (bus.irq) begin
        fail("irq high with IRQ_STATUS clear");
      end
      for (int b = 0; b < EVENT_COUNT; b++) begin
        clear_time[b] = bus.cycle;
      end
      model.occurrences.delete();

      // Clear at every distance from a stray-beat event. The event must never be lost.
      reg_write(ADDR_IRQ_ENABLE, 32'h10);
      kept    = 0;
      cleared = 0;
      for (int distance = 0; distance < 20; distance++) begin
        irq_seen = 1'b0;
        queue_stray(image, 1);
        fork
          repeat (40) begin
            @(negedge bus.pclk);
            irq_seen |= bus.irq;
          end
          begin
            pclocks(distance);
            reg_write(ADDR_IRQ_STATUS, 32'h10);
          end
        join
        reg_read(ADDR_IRQ_STATUS, status);
        if (!irq_seen && !status[4]) begin
          fail($sformatf("an event was lost to a clear %0d cycles after its beat", distance));
        end
        if (status[4]) begin
          kept++;
          reg_write(ADDR_IRQ_STATUS, 32'h10);
        end else begin
          cleared++;
        end
        pclocks(3);
      end
      note($sformatf("clears around an event: %0d left the bit set, %0d cleared it", kept, cleared));
      if (kept == 0 || cleared == 0) begin
        fail("the clear sweep did not straddle the event");
      end
      clocks(EVENT_SLACK);
      for (int b = 0; b < EVENT_COUNT; b++) begin
        clear_time[b] = bus.cycle;
      end
      model.occurrences.delete();
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);

      // Check that settings reach frames
      configure(128, 2, 700, 3, 1'b1);
      frame_and_replay(highlight_image(128, 2, 700, 8));
      configure(64, 3, 1000, 0, 1'b0);
      frame_and_replay(highlight_image(64, 3, 1000, 8));
      wait_streams();
      check_events("after the frames of the register run", 7'b0000111);
      reg_expect(ADDR_LABEL_COUNT, 32'(model.last_label_count), "LABEL_COUNT");
      reg_read(ADDR_RESOLVE_CYCLES, value);
      if (value == 0 || value[31:16] != 0) begin
        fail($sformatf("RESOLVE_CYCLES reads %h after a resolve", value));
      end

      check_label_count_updates();
      check_settings_at_frame_start();
    endtask

    // Poll LABEL_COUNT until irq
    task automatic poll_label_count(bit [31:0] reference, output bit [31:0] value);
      int polls = 0;
      while (apb_in_use) begin
        @(negedge bus.pclk);
      end
      apb_in_use = 1'b1;
      @(negedge bus.pclk);
      do begin
        bus.apb_sel_drive    = 1'b1;
        bus.apb_enable_drive = 1'b0;
        bus.apb_write_drive  = 1'b0;
        bus.apb_addr_drive   = ADDR_LABEL_COUNT;
        bus.apb_wdata_drive  = random.next();
        bus.apb_strb_drive   = 4'(random.next());
        @(negedge bus.pclk);
        bus.apb_enable_drive = 1'b1;
        @(negedge bus.pclk);
        polls++;
        if (!bus.apb_ready) begin
          fail("LABEL_COUNT read not ready in its access phase");
        end
        value = bus.apb_rdata;

        // Fail on a new count while irq is low after the completing edge, since irq rises with P1_FRAME_DONE.
        if (value != reference && !bus.irq) begin
          fail($sformatf("LABEL_COUNT reads %0d, changed from %0d before P1_FRAME_DONE was raised", value, reference));
        end
      end while (!bus.irq && polls < 400);
      drive_apb_idle();
      apb_in_use = 1'b0;
      if (!bus.irq) begin
        fail($sformatf("no P1_FRAME_DONE within %0d LABEL_COUNT reads", polls));
      end
    endtask

    task automatic check_label_count_updates();
      bit [31:0] reference;
      bit [31:0] value;
      int        index;

      note("LABEL_COUNT changes only together with P1_FRAME_DONE");
      configure(64, 2, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      clear_time[EV_P1_FRAME_DONE] = bus.cycle;
      reg_read(ADDR_LABEL_COUNT, reference);

      // Poll frames until their events
      for (int k = 0; k < 12; k++) begin
        index = model.frames.size();
        queue_frame(dotted_image(64, 2, k + 2, 900));
        poll_label_count(reference, value);
        wait_frame(index);
        wait_labels(model.frames[index]);
        reg_expect(ADDR_LABEL_COUNT, 32'(model.frames[index].label_count), "LABEL_COUNT once P1_FRAME_DONE is raised");

        // Clear and update the reference
        reg_write(ADDR_IRQ_STATUS, 32'h1);
        clear_time[EV_P1_FRAME_DONE] = bus.cycle;
        pclocks(2);
        if (bus.irq) begin
          fail("irq still high after P1_FRAME_DONE was cleared");
        end
        reference = 32'(model.frames[index].label_count);
        queue_replay(model.frames[index]);
      end
      wait_streams();
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      check_events("after the LABEL_COUNT polls", 7'b0000110);
    endtask

    // Write a setting over a frame start with pclk at about half the clk period. The setting crosses
    // by a toggle through a two-flop synchronizer, so a first beat accepted at the first or second clk
    // edge after the write completes is still processed with the old settings.
    task automatic check_settings_at_frame_start();
      bit [11:0] addresses[4] = '{ADDR_FRAME_SIZE, ADDR_CLIP_LEVEL, ADDR_CTRL, ADDR_MIN_SAMPLES};
      int        timely = 0;
      int        index;
      longint    write_edge;
      bit [31:0] data;

      note("a setting written as a frame starts applies from the next frame");
      configure(64, 2, 900, 1, 1'b1);
      bus.pclk_period = 0.52 * clk_period;
      pclocks(8);
      for (int k = 0; k < 24; k++) begin
        bit [11:0] address = addresses[k % 4];
        case (address)
          ADDR_FRAME_SIZE:  data = (32'd2 << 16) | ((shadow.width == 64) ? 32'd128 : 32'd64);
          ADDR_CLIP_LEVEL:  data = (shadow.clip_level == 900) ? 32'd820 : 32'd900;
          ADDR_CTRL:        data = {31'd0, !shadow.rebuild_en};
          default:          data = (shadow.min_samples == 1) ? 32'd9 : 32'd1;
        endcase

        // Hold the first beat until the completing edge of the write releases it for the second clk edge.
        index = model.frames.size();
        queue_frame(probe_image(shadow.width, 2, shadow.clip_level));
        pixel_source.queue[0].paced   = 1'b1;
        pixel_source.queue[0].nominal = 1.0e18;
        write_edge = -1;
        fork
          reg_write(address, data);
          begin
            do begin
              @(posedge bus.pclk);
            end while (!(bus.apb_sel && bus.apb_enable && bus.apb_write && bus.apb_ready));
            write_edge = bus.cycle;
            pixel_source.queue[0].nominal = real'(bus.cycle + 2);
          end
        join
        wait_frame(index);
        if (model.frames[index].accept_cycles.size() > 0
            && model.frames[index].accept_cycles[0] <= write_edge + 2) begin
          timely++;
        end
        wait_pixels_sent();
        wait_config("after a setting written as a frame starts");
        queue_replay(model.frames[index]);
      end
      wait_streams();
      bus.pclk_period = 20.0;
      pclocks(4);
      note($sformatf("%0d of 24 frames started within two clk edges of their write", timely));
      if (timely < 20) begin
        fail("the frame starts did not follow their writes closely enough to test the settings crossing");
      end
      check_events("after the settings written at frame starts", 7'b0000111);
    endtask

    // Probe the clip level
    function automatic hlr_image probe_image(int width, int height, int clip_level);
      hlr_image image = highlight_image(width, height, clip_level, 10);
      for (int x = 0; x < width; x += 5) begin
        image.set(x, (x / 5) % height, make_color(300, 870, 200));
        image.set(x + 2, (x / 7) % height, make_color(960, 300, 200));
      end
      image.set(0, 0, make_color(1023, 500, 400));
      return image;
    endfunction

    task automatic run_reset_core();
      hlr_frame  previous;
      hlr_frame  cut;
      stream_item_t rest[$];
      longint    release_cycle;
      longint    first_accept;
      int        index;

      note("core reset in mid-traffic with a replay running");
      configure(64, 8, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      frame_and_replay(probe_image(64, 8, 900));
      index = model.frames.size();
      queue_frame(probe_image(64, 8, 900));
      wait_frame(index);
      queue_replay(model.frames[index], 60);
      previous = model.frames[index];

      // Apply two settings before reset
      queue_frame(probe_image(64, 8, 900), 30);
      wait_frame(index + 1);
      cut = model.frames[index + 1];
      reg_write(ADDR_CLIP_LEVEL, 32'd850);
      reg_write(ADDR_MIN_SAMPLES, 32'd4);
      wait_config("settings before the core reset");
      while (cut.beats_seen < 120 && !cut.ended) begin
        @(negedge bus.clk);
      end
      if (cut.ended || replay_source.idle() || replay_source.accepted_beats == 0) begin
        fail("the core reset did not come in the middle of a frame and a replay");
      end
      rest = replay_source.queue;
      reset_pulse(1'b1, 1'b0, 6, 0);
      release_cycle = bus.cycle;

      // Send a tuser beat and an APB read in the first cycle after the reset.
      queue_frame(probe_image(64, 8, 850), 40);
      fork
        reg_expect(ADDR_CLIP_LEVEL, 32'd850, "CLIP_LEVEL kept through the core reset");
        begin
          while (model.frames.size() == 0) begin
            @(negedge bus.clk);
          end
          first_accept = bus.cycle;
        end
      join
      $display("FIGURE core_ready_cycles %0d", first_accept - release_cycle);
      if (first_accept - release_cycle > 40) begin
        fail($sformatf("the first beat after the core reset was accepted %0d cycles after it",
                       first_accept - release_cycle));
      end

      // Send the rest of the old replay and a replay of the cut frame, which both pass through.
      for (int i = 0; i < rest.size() && i < 48; i++) begin
        rest[i].user = 1'b0;
        replay_source.queue.push_back(rest[i]);
      end
      queue_replay_beats(cut, 0, cut.sent.size() < 40 ? cut.sent.size() : 40, 1'b1);
      queue_replay(model.frames[0]);

      // Rebuild with the kept settings
      frame_and_replay(probe_image(64, 8, 850));
      frame_and_replay(probe_image(64, 8, 850), 20, 20);
      frame_and_replay(probe_image(64, 8, 850));
      wait_streams();
      check_registers("after the core reset");
      check_events("after the core reset", 7'b0000111);
    endtask

    task automatic run_reset_apb();
      hlr_frame frame;
      hlr_image image;
      int       index;

      note("APB reset in mid-traffic");
      configure(64, 4, 900, 2, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      frame_and_replay(probe_image(64, 4, 900));
      index = model.frames.size();
      queue_frame(probe_image(64, 4, 900));
      wait_frame(index);
      queue_replay(model.frames[index], 70);

      // End a frame during reset
      queue_frame(probe_image(64, 4, 900));
      pixel_source.queue[120].last = 1'b1;
      wait_frame(index + 1);
      frame = model.frames[index + 1];
      while (frame.beats_seen < 110) begin
        @(negedge bus.clk);
      end

      // Hold presetn for ten cycles and then until the frame has ended, since merge stalls of a short
      // queue may delay its end.
      while (apb_in_use) begin
        @(negedge bus.pclk);
      end
      @(posedge bus.pclk);
      #(0.5);
      assert_apb_reset();
      repeat (10) @(posedge bus.pclk);
      for (int wait_cycles = 0; wait_cycles < 400 && !frame.ended; wait_cycles++) begin
        @(posedge bus.pclk);
      end
      #(0.5);
      release_apb_reset();
      if (!frame.ended || replay_source.idle()) begin
        fail("the APB reset did not overlap the frame end and the replay");
      end
      reg_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after the APB reset");
      check_registers("after the APB reset");
      queue_replay(frame);
      wait_streams();
      check_events("events raised during the APB reset", 7'b0100001);

      // Probe the reset values
      wait_core_ready("after the APB reset");
      index = model.frames.size();
      image = probe_image(1920, 2, 1023);
      queue_frame(image);
      wait_frame(index);
      wait_pixels_sent();
      configure(64, 4, 900, 2, 1'b1);
      queue_frame(probe_image(64, 4, 900));
      wait_frame(index + 1);
      queue_replay(model.frames[index]);
      queue_replay(model.frames[index + 1]);
      frame_and_replay(probe_image(64, 4, 900));
      wait_streams();
      check_events("after the frames that follow the APB reset", 7'b1010111);
    endtask

    // Probe the settings in force, which after an APB reset are the reset values of a 1920-pixel frame.
    task automatic probe_settings(bit apb_reset);
      int       index;
      hlr_image image;
      if (!apb_reset) begin
        frame_and_replay(probe_image(64, 2, shadow.clip_level));
        return;
      end
      index = model.frames.size();
      image = probe_image(1920, 2, 1023);
      queue_beats(image, 0, 992, 1'b1);
      wait_frame(index);
      wait_pixels_sent();
      configure(64, 2, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      queue_frame(probe_image(64, 2, 900));
      wait_frame(index + 1);
      queue_replay(model.frames[index]);
      queue_replay(model.frames[index + 1]);
    endtask

    task automatic run_reset_min();
      int       offsets = 8;
      int       clip_level;
      int       index;
      hlr_frame traffic;
      string    kinds[3] = '{"rst_n", "presetn", "both"};

      note("both resets at their minimum length, alone and together, across a settings transfer");
      configure(64, 2, 900, 1, 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h7f);
      frame_and_replay(probe_image(64, 2, 900));
      for (int i = 0; i < 3 * offsets; i++) begin
        int  kind   = i % 3;
        int  offset = i / 3;
        bit  core   = kind != 1;
        bit  apb    = kind != 0;

        // Reset during a settings transfer
        index = model.frames.size();
        queue_frame(probe_image(64, 2, shadow.clip_level), 30);
        wait_frame(index);
        traffic = model.frames[index];
        clocks(random.range(0, 60));
        clip_level = (shadow.clip_level == 900) ? 820 : 900;
        reg_write(ADDR_CLIP_LEVEL, 32'(clip_level));
        pclocks(offset);
        reset_pulse(core, apb, 2, 2);
        note($sformatf("%s reset %0d cycles into a settings transfer", kinds[kind], offset));

        // Replay a surviving frame
        if (!core) begin
          wait_pixels_sent();
          queue_replay(traffic);
        end
        wait_streams();
        wait_core_ready("after a short reset");

        // Check the first event alone
        queue_stray(probe_image(64, 2, shadow.clip_level), 1);
        wait_streams();
        check_events($sformatf("first event after the %s reset at offset %0d", kinds[kind], offset), 7'b0010000);
        probe_settings(apb);
        wait_streams();
        check_events($sformatf("after the %s reset at offset %0d", kinds[kind], offset));
      end

      // Stop both clocks in reset
      queue_frame(probe_image(64, 2, shadow.clip_level), 30);
      clocks(random.range(10, 60));
      @(posedge bus.clk);
      #(1.0);
      assert_core_reset();
      assert_apb_reset();
      clocks(2);
      pclocks(2);
      bus.clk_stopped  = 1'b1;
      bus.pclk_stopped = 1'b1;
      #(200.0);
      bus.clk_stopped  = 1'b0;
      bus.pclk_stopped = 1'b0;
      pclocks(1);
      @(posedge bus.clk);
      #(0.5);
      release_core_reset();
      @(posedge bus.pclk);
      #(0.5);
      release_apb_reset();
      note("both resets released after their clocks stopped");
      wait_core_ready("after the stopped clocks");
      probe_settings(1'b1);
      wait_streams();
      check_events("after the stopped clocks");
    endtask

    // Run the chosen test
    task automatic run();
      $timeformat(-9, 1, " ns", 12);
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("period_ns=%f", clk_period));
      verbose = $test$plusargs("verbose");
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
        "backpressure": run_backpressure();
        "labels511":  run_labels511();
        "merges":     run_merges();
        "statistics": run_statistics();
        "border":     run_border();
        "framing":    run_framing();
        "apb":        run_apb();
        "reset_core": run_reset_core();
        "reset_apb":  run_reset_apb();
        "reset_min":  run_reset_min();
        "border_drift": run_border_drift();
        "merge_rate": run_merge_rate();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      if (!streams_idle()) begin
        fail("beats still outstanding at the end of the run");
      end
      finish_run();
    endtask
  endclass

endpackage
