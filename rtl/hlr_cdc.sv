// Configuration and status crossings

module hlr_cdc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        apb_rst_n,

  input  logic [9:0]  reg_clip_level,
  input  logic [10:0] reg_width,
  input  logic [10:0] reg_height,
  input  logic [3:0]  reg_min_samples,
  input  logic        reg_rebuild_en,
  input  logic        reg_cfg_written,
  output logic        cfg_busy,
  output logic        core_cfg_seen,

  output logic [9:0]  core_clip_level,
  output logic [10:0] core_width,
  output logic [10:0] core_height,
  output logic [3:0]  core_min_samples,
  output logic        core_rebuild_en,
  output logic        core_cfg_ready,

  input  logic [6:0]  core_events,
  input  logic [9:0]  core_label_count,
  input  logic [15:0] core_resolve_cycles,

  output logic [6:0]  apb_events,
  output logic        apb_events_valid,
  output logic [9:0]  apb_label_count,
  output logic [15:0] apb_resolve_cycles
);

  // Hold a send for seven cycles after a done event, so that its count has been registered.
  localparam logic [2:0] VALUE_WAIT = 3'd7;

  // ======================================================================== settings, APB side

  logic        apb_settled;
  logic        cfg_request;
  logic        cfg_acknowledge;
  logic        cfg_acknowledge_sync;
  logic        cfg_write_pending;
  logic        cfg_carries_write;
  logic        cfg_idle;
  logic        cfg_send;
  logic [9:0]  snapshot_clip_level;
  logic [10:0] snapshot_width;
  logic [10:0] snapshot_height;
  logic [3:0]  snapshot_min_samples;
  logic        snapshot_rebuild_en;

  // Synchronize the acknowledge
  hlr_sync u_sync_cfg_acknowledge (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_acknowledge),
    .q     (cfg_acknowledge_sync)
  );

  // Keep the readiness of the core across an APB reset, so that STATUS never reads a stale 0.
  hlr_sync u_sync_cfg_ready (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_cfg_ready),
    .q     (core_cfg_seen)
  );

  // Send a snapshot after a write, once after reset, and while the core waits for one. Wait
  // until the APB side has settled after its reset, so that the core has taken any toggle
  // that the reset made before the snapshot changes.
  assign cfg_idle = (cfg_request == cfg_acknowledge_sync) && apb_settled;
  assign cfg_send = cfg_idle && (cfg_write_pending || reg_cfg_written || !core_cfg_seen);

  // Reset the pending flag high, so that the reset values are sent once.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_request       <= 1'b0;
      cfg_write_pending <= 1'b1;
      cfg_carries_write <= 1'b0;
    end else if (cfg_send) begin
      cfg_request       <= !cfg_request;
      cfg_write_pending <= 1'b0;
      cfg_carries_write <= cfg_write_pending || reg_cfg_written;
    end else begin
      if (reg_cfg_written) begin
        cfg_write_pending <= 1'b1;
      end
      if (cfg_idle) begin
        cfg_carries_write <= 1'b0;
      end
    end
  end

  // Hold the snapshot without a reset, so that it stays stable through presetn.
  always_ff @(posedge pclk) begin
    if (cfg_send) begin
      snapshot_clip_level  <= reg_clip_level;
      snapshot_width       <= reg_width;
      snapshot_height      <= reg_height;
      snapshot_min_samples <= reg_min_samples;
      snapshot_rebuild_en  <= reg_rebuild_en;
    end
  end

  // Report a write in flight
  assign cfg_busy = cfg_write_pending || cfg_carries_write;

  // ======================================================================== settings, core side

  logic       cfg_request_sync;
  logic [3:0] core_settle;
  logic       cfg_live;
  logic       cfg_load;

  // Synchronize the request
  hlr_sync u_sync_cfg_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_sync)
  );

  // Count cycles since reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= 4'd0;
    end else if (core_settle != 4'd15) begin
      core_settle <= core_settle + 4'd1;
    end
  end

  // Take the request state found after reset as acknowledged, without loading, until the
  // synchronizer holds it.
  assign cfg_live = (core_settle >= 4'd3);
  assign cfg_load = cfg_live && (cfg_request_sync != cfg_acknowledge);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_acknowledge <= 1'b0;
      core_cfg_ready  <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_request_sync;
      if (cfg_load) begin
        core_cfg_ready <= 1'b1;
      end
    end
  end

  // Load the settings
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_clip_level  <= 10'd1023;
      core_width       <= 11'd1920;
      core_height      <= 11'd1080;
      core_min_samples <= 4'd1;
      core_rebuild_en  <= 1'b1;
    end else if (cfg_load) begin
      core_clip_level  <= snapshot_clip_level;
      core_width       <= snapshot_width;
      core_height      <= snapshot_height;
      core_min_samples <= snapshot_min_samples;
      core_rebuild_en  <= snapshot_rebuild_en;
    end
  end

  // ======================================================================== events, core side

  logic        event_request;
  logic        event_acknowledge;
  logic        event_acknowledge_sync;
  logic        apb_settled_sync;
  logic [6:0]  event_collect;
  logic [6:0]  event_sent;
  logic [9:0]  event_label_count;
  logic [15:0] event_resolve_cycles;
  logic        event_busy;
  logic        event_doubt;
  logic        event_matched;
  logic [2:0]  event_wait;
  logic        event_match;
  logic        event_send;
  logic        event_done;
  logic        event_retry;

  // Synchronize both handshake flags
  hlr_sync u_sync_event_acknowledge (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (event_acknowledge),
    .q     (event_acknowledge_sync)
  );

  hlr_sync u_sync_apb_settled (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_settled),
    .q     (apb_settled_sync)
  );

  // Wait after a core reset until the APB side has taken any toggle that the reset made.
  assign event_match = (event_acknowledge_sync == event_request);
  assign event_send  = !event_busy && (core_settle == 4'd15) && apb_settled_sync && event_match &&
                       (event_wait == 3'd0) && (|event_collect);

  // Confirm an acknowledge over two cycles, since the settled flag may arrive one cycle behind it.
  assign event_done  = event_busy && event_matched && event_match;
  assign event_retry = event_doubt || !apb_settled_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_request <= 1'b0;
      event_busy    <= 1'b0;
      event_doubt   <= 1'b0;
      event_matched <= 1'b0;
    end else begin
      event_matched <= event_busy && event_match;
      if (event_send) begin
        event_request <= !event_request;
        event_busy    <= 1'b1;
        event_doubt   <= 1'b0;
      end else if (event_done) begin
        event_busy <= 1'b0;
      end else if (event_busy && !apb_settled_sync) begin
        event_doubt <= 1'b1;
      end
    end
  end

  // Collect events, and take back those whose transfer an APB reset may have lost.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_collect <= 7'd0;
      event_sent    <= 7'd0;
    end else if (event_send) begin
      event_collect <= core_events;
      event_sent    <= event_collect;
    end else if (event_done && event_retry) begin
      event_collect <= event_collect | event_sent | core_events;
    end else begin
      event_collect <= event_collect | core_events;
    end
  end

  // Capture the values to send
  always_ff @(posedge clk) begin
    if (event_send) begin
      event_label_count    <= core_label_count;
      event_resolve_cycles <= core_resolve_cycles;
    end
  end

  // Hold sends after done events
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_wait <= 3'd0;
    end else if (core_events[0] || core_events[1]) begin
      event_wait <= VALUE_WAIT;
    end else if (event_wait != 3'd0) begin
      event_wait <= event_wait - 3'd1;
    end
  end

  // ======================================================================== events, APB side

  logic       event_request_sync;
  logic       event_request_seen;
  logic [1:0] apb_settle;
  logic       event_capture;

  // Synchronize the request
  hlr_sync u_sync_event_request (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (event_request),
    .q     (event_request_sync)
  );

  // Take the request state found after reset as seen, and report to the core once settled.
  assign event_capture = apb_settled && (event_request_sync != event_request_seen);

  // Acknowledge at the edge that takes the events into IRQ_STATUS, so that an APB reset
  // before that edge leaves the transfer unacknowledged and the core sends it again.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_settle       <= 2'd0;
      apb_settled        <= 1'b0;
      event_request_seen <= 1'b0;
      event_acknowledge  <= 1'b0;
      apb_events_valid   <= 1'b0;
    end else begin
      apb_settle       <= {apb_settle[0], 1'b1};
      apb_settled        <= apb_settle[1];
      event_request_seen <= event_request_sync;
      event_acknowledge  <= event_request_seen;
      apb_events_valid   <= event_capture;
    end
  end

  // Capture the events and values
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_events         <= 7'd0;
      apb_label_count    <= 10'd0;
      apb_resolve_cycles <= 16'd0;
    end else if (event_capture) begin
      apb_events <= event_sent;
      if (event_sent[0]) begin
        apb_label_count <= event_label_count;
      end
      if (event_sent[1]) begin
        apb_resolve_cycles <= event_resolve_cycles;
      end
    end
  end

endmodule
