// APB register file

module hlr_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  apb_strb,
  output logic        apb_ready,
  output logic [31:0] apb_rdata,
  output logic        apb_slverr,
  output logic        irq,

  output logic [9:0]  reg_clip_level,
  output logic [10:0] reg_width,
  output logic [10:0] reg_height,
  output logic [3:0]  reg_min_samples,
  output logic        reg_rebuild_en,
  output logic        reg_cfg_written,
  input  logic        cfg_busy,
  input  logic        core_cfg_seen,

  input  logic [6:0]  status_events,
  input  logic        status_valid,
  input  logic [9:0]  status_label_count,
  input  logic [15:0] status_resolve_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h484C_0100;

  // Register indices
  localparam int ID             = 0;
  localparam int CTRL           = 1;
  localparam int CLIP_LEVEL     = 2;
  localparam int FRAME_SIZE     = 3;
  localparam int MIN_SAMPLES    = 4;
  localparam int STATUS         = 5;
  localparam int IRQ_STATUS     = 6;
  localparam int IRQ_ENABLE     = 7;
  localparam int LABEL_COUNT    = 8;
  localparam int RESOLVE_CYCLES = 9;

  // Decode the word address
  logic [9:0] select;
  logic       mapped;

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      select[index] = (apb_addr == 12'(index * 4));
    end
  end

  assign mapped = |select;

  // Count an access phase held over from reset as a setup phase.
  logic setup_phase;
  logic write_access;

  assign setup_phase  = apb_sel && (!apb_enable || !apb_ready);
  assign write_access = apb_sel && apb_enable && apb_ready && apb_write;

  // Expand the byte strobes
  logic [10:0] low_mask;
  logic [10:0] high_mask;

  assign low_mask  = {{3{apb_strb[1]}}, {8{apb_strb[0]}}};
  assign high_mask = {{3{apb_strb[3]}}, {8{apb_strb[2]}}};

  // Register fields
  logic        rebuild_en;
  logic [9:0]  clip_level;
  logic [10:0] width;
  logic [10:0] height;
  logic [3:0]  min_samples;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;

  // Merge the strobed bytes
  logic        rebuild_merged;
  logic [9:0]  clip_merged;
  logic [10:1] width_merged;
  logic [10:0] height_merged;
  logic [3:0]  samples_merged;
  logic [6:0]  irq_enable_merged;
  logic [6:0]  irq_clear_merged;

  assign rebuild_merged    = apb_strb[0] ? apb_wdata[0] : rebuild_en;
  assign clip_merged       = (clip_level & ~low_mask[9:0]) | (apb_wdata[9:0] & low_mask[9:0]);
  assign width_merged      = (width[10:1] & ~low_mask[10:1]) | (apb_wdata[10:1] & low_mask[10:1]);
  assign height_merged     = (height & ~high_mask) | (apb_wdata[26:16] & high_mask);
  assign samples_merged    = apb_strb[0] ? apb_wdata[3:0] : min_samples;
  assign irq_enable_merged = apb_strb[0] ? apb_wdata[6:0] : irq_enable;
  assign irq_clear_merged  = apb_strb[0] ? apb_wdata[6:0] : 7'd0;

  // Clamp the frame geometry
  logic [10:0] width_even;
  logic [10:0] width_next;
  logic [10:0] height_next;

  assign width_even = {width_merged, 1'b0};

  always_comb begin
    if (width_even < 11'd64) begin
      width_next = 11'd64;
    end else if (width_even > 11'd1920) begin
      width_next = 11'd1920;
    end else begin
      width_next = width_even;
    end
  end

  assign height_next = (height_merged == 11'd0) ? 11'd1 : height_merged;

  // Let events win over clears
  logic [6:0] irq_clear;
  logic [6:0] irq_raise;
  logic [6:0] irq_status_next;
  logic [6:0] irq_enable_next;

  assign irq_clear       = (write_access && select[IRQ_STATUS]) ? irq_clear_merged : 7'd0;
  assign irq_raise       = status_valid ? status_events : 7'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_raise;
  assign irq_enable_next = (write_access && select[IRQ_ENABLE]) ? irq_enable_merged : irq_enable;

  // Open the settings clock for writes and status updates. It is open in reset too, so that a
  // simulation whose reset starts low, with no falling edge, still clocks in the reset values.
  logic gated_pclk;

  hlr_clock_gate u_clock_gate (
    .clk         (pclk),
    .enable      (write_access || status_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_pclk)
  );

  // Write the settings
  always_ff @(posedge gated_pclk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_en  <= 1'b1;
      clip_level  <= 10'd1023;
      width       <= 11'd1920;
      height      <= 11'd1080;
      min_samples <= 4'd1;
    end else if (write_access) begin
      if (select[CTRL]) begin
        rebuild_en <= rebuild_merged;
      end
      if (select[CLIP_LEVEL]) begin
        clip_level <= clip_merged;
      end
      if (select[FRAME_SIZE]) begin
        width  <= width_next;
        height <= height_next;
      end
      if (select[MIN_SAMPLES]) begin
        min_samples <= samples_merged;
      end
    end
  end

  // Update the interrupt state
  always_ff @(posedge gated_pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 7'd0;
      irq_enable <= 7'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // Select the read data
  logic [31:0] register_word [10];
  logic [31:0] read_data;

  assign register_word[ID]             = ID_VALUE;
  assign register_word[CTRL]           = {31'd0, rebuild_en};
  assign register_word[CLIP_LEVEL]     = {22'd0, clip_level};
  assign register_word[FRAME_SIZE]     = {5'd0, height, 5'd0, width};
  assign register_word[MIN_SAMPLES]    = {28'd0, min_samples};
  assign register_word[STATUS]         = {30'd0, core_cfg_seen, cfg_busy || reg_cfg_written};
  assign register_word[IRQ_STATUS]     = {25'd0, irq_status};
  assign register_word[IRQ_ENABLE]     = {25'd0, irq_enable};
  assign register_word[LABEL_COUNT]    = {22'd0, status_label_count};
  assign register_word[RESOLVE_CYCLES] = {16'd0, status_resolve_cycles};

  always_comb begin
    read_data = 32'd0;
    for (int index = 0; index < 10; index++) begin
      read_data = read_data | (select[index] ? register_word[index] : 32'd0);
    end
  end

  // Register the response in the setup phase, for a zero-wait access.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready  <= 1'b0;
      apb_rdata  <= 32'd0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= 1'b1;
      if (setup_phase) begin
        apb_rdata  <= apb_write ? 32'd0 : read_data;
        apb_slverr <= !mapped;
      end else begin
        apb_slverr <= 1'b0;
      end
    end
  end

  // Pulse on a setting write
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_cfg_written <= 1'b0;
    end else begin
      reg_cfg_written <= write_access && (select[CTRL] || select[CLIP_LEVEL] || select[FRAME_SIZE] ||
                                          select[MIN_SAMPLES]);
    end
  end

  // Drive the settings out
  assign reg_rebuild_en  = rebuild_en;
  assign reg_clip_level  = clip_level;
  assign reg_width       = width;
  assign reg_height      = height;
  assign reg_min_samples = min_samples;

endmodule
