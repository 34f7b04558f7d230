// Varde-HLR top-level testbench

`timescale 1ns/1ps

module varde_hlr_tb;

  import hlr_bench_pkg::*;

  hlr_bus_if bus ();
  hlr_bench  bench;
  real       clk_period  = 8.51;

  varde_hlr dut (
    .clk          (bus.clk),
    .rst_n        (bus.rst_n),
    .pclk         (bus.pclk),
    .presetn      (bus.presetn),
    .test_mode    (bus.test_mode),
    .scan_en      (bus.scan_en),
    .scan_in      (bus.scan_in),
    .scan_out     (bus.scan_out),
    .s_pix_tdata  (bus.s_pix_tdata),
    .s_pix_tvalid (bus.s_pix_tvalid),
    .s_pix_tready (bus.s_pix_tready),
    .s_pix_tlast  (bus.s_pix_tlast),
    .s_pix_tuser  (bus.s_pix_tuser),
    .s_rpl_tdata  (bus.s_rpl_tdata),
    .s_rpl_tvalid (bus.s_rpl_tvalid),
    .s_rpl_tready (bus.s_rpl_tready),
    .s_rpl_tlast  (bus.s_rpl_tlast),
    .s_rpl_tuser  (bus.s_rpl_tuser),
    .m_lbl_tdata  (bus.m_lbl_tdata),
    .m_lbl_tvalid (bus.m_lbl_tvalid),
    .m_lbl_tready (bus.m_lbl_tready),
    .m_lbl_tlast  (bus.m_lbl_tlast),
    .m_lbl_tuser  (bus.m_lbl_tuser),
    .m_rgb_tdata  (bus.m_rgb_tdata),
    .m_rgb_tvalid (bus.m_rgb_tvalid),
    .m_rgb_tready (bus.m_rgb_tready),
    .m_rgb_tlast  (bus.m_rgb_tlast),
    .m_rgb_tuser  (bus.m_rgb_tuser),
    .apb_addr     (bus.apb_addr),
    .apb_sel      (bus.apb_sel),
    .apb_enable   (bus.apb_enable),
    .apb_write    (bus.apb_write),
    .apb_wdata    (bus.apb_wdata),
    .apb_strb     (bus.apb_strb),
    .apb_prot     (bus.apb_prot),
    .apb_ready    (bus.apb_ready),
    .apb_rdata    (bus.apb_rdata),
    .apb_slverr   (bus.apb_slverr),
    .irq          (bus.irq)
  );

  // Drive the core clock
  // Both clocks rest low while stopped.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (!bus.clk_stopped || bus.clk) begin
        bus.clk = ~bus.clk;
      end
    end
  end

  // Drive the APB clock
  initial begin
    #(3.7);
    forever begin
      #(bus.pclk_period / 2.0);
      if (!bus.pclk_stopped || bus.pclk) begin
        bus.pclk = ~bus.pclk;
      end
    end
  end

  // Act on the falling edges
  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.clock_fall();
    end
  end

  always @(negedge bus.pclk) begin
    if (bench != null) begin
      bench.pclock_fall();
    end
  end

  // Start the bench
  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
