// Varde-HLR testbench signals

`timescale 1ns/1ps

interface hlr_bus_if;

  // Clocks, resets and cycle counts
  logic   clk     = 1'b0;
  logic   pclk    = 1'b0;
  logic   rst_n   = 1'b0;
  logic   presetn = 1'b0;
  longint cycle   = 0;
  longint pcycle  = 0;
  bit     clk_stopped  = 1'b0;
  bit     pclk_stopped = 1'b0;
  real    pclk_period  = 20.0;

  // Test and scan
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] scan_in   = 8'h00;
  logic [7:0] scan_out;

  // Stream signals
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

  // APB and interrupt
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

  // Input values to apply
  logic        rst_n_drive        = 1'b0;
  logic        presetn_drive      = 1'b0;
  logic [63:0] s_pix_tdata_drive  = '0;
  logic        s_pix_tvalid_drive = 1'b0;
  logic        s_pix_tlast_drive  = 1'b0;
  logic        s_pix_tuser_drive  = 1'b0;
  logic [79:0] s_rpl_tdata_drive  = '0;
  logic        s_rpl_tvalid_drive = 1'b0;
  logic        s_rpl_tlast_drive  = 1'b0;
  logic        s_rpl_tuser_drive  = 1'b0;
  logic        m_lbl_tready_drive = 1'b1;
  logic        m_rgb_tready_drive = 1'b1;
  logic [11:0] apb_addr_drive     = '0;
  logic        apb_sel_drive      = 1'b0;
  logic        apb_enable_drive   = 1'b0;
  logic        apb_write_drive    = 1'b0;
  logic [31:0] apb_wdata_drive    = '0;
  logic [3:0]  apb_strb_drive     = '0;
  logic [2:0]  apb_prot_drive     = '0;

  // Apply the chosen values 0.5 ns after the falling edge, from processes of this interface. Writes
  // made only through a virtual interface do not wake the clock-gate latches in Verilator.
  always @(negedge clk) begin
    #(0.5);
    rst_n        = rst_n_drive;
    s_pix_tdata  = s_pix_tdata_drive;
    s_pix_tvalid = s_pix_tvalid_drive;
    s_pix_tlast  = s_pix_tlast_drive;
    s_pix_tuser  = s_pix_tuser_drive;
    s_rpl_tdata  = s_rpl_tdata_drive;
    s_rpl_tvalid = s_rpl_tvalid_drive;
    s_rpl_tlast  = s_rpl_tlast_drive;
    s_rpl_tuser  = s_rpl_tuser_drive;
    m_lbl_tready = m_lbl_tready_drive;
    m_rgb_tready = m_rgb_tready_drive;
  end

  always @(negedge pclk) begin
    #(0.5);
    presetn    = presetn_drive;
    apb_addr   = apb_addr_drive;
    apb_sel    = apb_sel_drive;
    apb_enable = apb_enable_drive;
    apb_write  = apb_write_drive;
    apb_wdata  = apb_wdata_drive;
    apb_strb   = apb_strb_drive;
    apb_prot   = apb_prot_drive;
  end

  // Count the cycles
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
  end

endinterface
