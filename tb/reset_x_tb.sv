// Varde-HLR four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n;
  reg         presetn;
  reg  [63:0] s_pix_tdata;
  reg         s_pix_tvalid;
  reg         s_pix_tlast;
  reg         s_pix_tuser;
  reg  [79:0] s_rpl_tdata;
  reg         s_rpl_tvalid;
  reg         s_rpl_tlast;
  reg         s_rpl_tuser;
  reg         m_lbl_tready;
  reg         m_rgb_tready;
  reg  [11:0] apb_addr;
  reg         apb_sel;
  reg         apb_enable;
  reg         apb_write;
  reg  [31:0] apb_wdata;
  reg  [3:0]  apb_strb;
  reg  [2:0]  apb_prot;
  wire        s_pix_tready;
  wire        s_rpl_tready;
  wire [19:0] m_lbl_tdata;
  wire        m_lbl_tvalid;
  wire        m_lbl_tlast;
  wire        m_lbl_tuser;
  wire [71:0] m_rgb_tdata;
  wire        m_rgb_tvalid;
  wire        m_rgb_tlast;
  wire        m_rgb_tuser;
  wire        apb_ready;
  wire [31:0] apb_rdata;
  wire        apb_slverr;
  wire        irq;
  wire [7:0]  scan_out;
  integer     errors = 0;
  integer     checks = 0;
  reg         watching = 1'b0;
  reg  [8*24:1] phase = "power-on";

  varde_hlr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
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

  always #4.255 clk = ~clk;

  initial begin
    #3.7;
    forever #10 pclk = ~pclk;
  end

  // Watch core control outputs
  always @(negedge clk) begin
    if (watching) begin
      checks = checks + 1;
      if (^{s_pix_tready, s_rpl_tready, m_lbl_tvalid, m_lbl_tlast, m_lbl_tuser, m_rgb_tvalid, m_rgb_tlast,
            m_rgb_tuser} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("ERROR %t, %0s: unknown core output: s_pix_tready %b s_rpl_tready %b m_lbl valid %b last %b user %b m_rgb valid %b last %b user %b",
                   $time, phase, s_pix_tready, s_rpl_tready, m_lbl_tvalid, m_lbl_tlast, m_lbl_tuser, m_rgb_tvalid,
                   m_rgb_tlast, m_rgb_tuser);
        end
      end
    end
  end

  // Watch APB control outputs
  always @(negedge pclk) begin
    if (watching) begin
      checks = checks + 1;
      if (^{apb_ready, apb_slverr, irq} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("ERROR %t, %0s: unknown APB output: apb_ready %b apb_slverr %b irq %b", $time, phase,
                   apb_ready, apb_slverr, irq);
        end
      end
    end
  end

  // Idle inputs with unknown data
  task idle_inputs;
    begin
      s_pix_tvalid = 1'b0;
      s_rpl_tvalid = 1'b0;
      s_pix_tdata  = 64'bx;
      s_rpl_tdata  = 80'bx;
      s_pix_tlast  = 1'bx;
      s_pix_tuser  = 1'bx;
      s_rpl_tlast  = 1'bx;
      s_rpl_tuser  = 1'bx;
      m_lbl_tready = 1'b1;
      m_rgb_tready = 1'b1;
      apb_sel      = 1'b0;
      apb_enable   = 1'b0;
      apb_write    = 1'bx;
      apb_addr     = 12'bx;
      apb_wdata    = 32'bx;
      apb_strb     = 4'bx;
      apb_prot     = 3'bx;
    end
  endtask

  task apb_write_word;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge pclk);
      apb_sel    = 1'b1;
      apb_enable = 1'b0;
      apb_write  = 1'b1;
      apb_addr   = address;
      apb_wdata  = data;
      apb_strb   = 4'hf;
      apb_prot   = 3'b000;
      @(negedge pclk);
      apb_enable = 1'b1;
      while (apb_ready !== 1'b1) @(negedge pclk);
      @(negedge pclk);
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
    end
  endtask

  // Load the core with traffic
  task traffic;
    integer beat;
    begin
      apb_write_word(12'h01C, 32'h7f);
      apb_write_word(12'h00C, 32'h0002_0040);
      apb_write_word(12'h008, 32'd900);
      repeat (20) @(negedge pclk);
      for (beat = 0; beat < 64; beat = beat + 1) begin
        @(negedge clk);
        s_pix_tvalid = 1'b1;
        s_pix_tdata  = {2'b00, 10'd950, 10'd100 + beat, 10'd200, 2'b00, 10'd300, 10'd920, 10'd150 + beat};
        s_pix_tuser  = (beat == 0);
        s_pix_tlast  = (beat % 32) == 31;
        s_rpl_tvalid = 1'b1;
        s_rpl_tdata  = {10'h201, 10'd950, 10'd100, 10'd200, 10'h201, 10'd300, 10'd920, 10'd150};
        s_rpl_tuser  = (beat == 0);
        s_rpl_tlast  = (beat % 32) == 31;
        m_lbl_tready = beat % 3 != 0;
        m_rgb_tready = beat % 4 != 0;
        @(posedge clk);
        while (s_pix_tready !== 1'b1) @(posedge clk);
      end
      @(negedge clk);
      idle_inputs;
      repeat (30) @(negedge clk);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("reset-x: four-state reset check of varde_hlr");
    idle_inputs;
    rst_n   = 1'bx;
    presetn = 1'bx;
    #20;

    // Reset both at power-on
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    watching = 1'b1;
    repeat (4) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (60) @(negedge clk);
    $display("reset-x: power-on reset done, %0d samples so far", checks);

    // Reset the core mid-traffic
    phase = "rst_n alone";
    fork
      traffic;
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (60) @(negedge clk);
    $display("reset-x: core reset done, %0d samples so far", checks);

    // Reset the APB side alone
    phase = "presetn alone";
    traffic;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (30) @(negedge pclk);
    $display("reset-x: APB reset done, %0d samples so far", checks);

    // Apply minimum-length resets
    phase = "both resets";
    traffic;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (60) @(negedge clk);
    $display("reset-x: both resets done, %0d samples", checks);

    if (errors == 0 && checks > 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
