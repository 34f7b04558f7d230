// Varde-HLR top level

// Take the merge queue depth from the build, so that testbenches can run every accepted depth.
`ifndef HLR_MERGE_QUEUE_DEPTH
`define HLR_MERGE_QUEUE_DEPTH 8
`endif

module varde_hlr #(
  parameter int MERGE_QUEUE_DEPTH = `HLR_MERGE_QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,

  input  logic [79:0] s_rpl_tdata,
  input  logic        s_rpl_tvalid,
  output logic        s_rpl_tready,
  input  logic        s_rpl_tlast,
  input  logic        s_rpl_tuser,

  output logic [19:0] m_lbl_tdata,
  output logic        m_lbl_tvalid,
  input  logic        m_lbl_tready,
  output logic        m_lbl_tlast,
  output logic        m_lbl_tuser,

  output logic [71:0] m_rgb_tdata,
  output logic        m_rgb_tvalid,
  input  logic        m_rgb_tready,
  output logic        m_rgb_tlast,
  output logic        m_rgb_tuser,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic        apb_ready,
  output logic [31:0] apb_rdata,
  output logic        apb_slverr,
  output logic        irq
);

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  hlr_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  hlr_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Tie scan_out low, because the scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // Configuration and status, APB side
  logic [9:0]  reg_clip_level;
  logic [10:0] reg_width;
  logic [10:0] reg_height;
  logic [3:0]  reg_min_samples;
  logic        reg_rebuild_en;
  logic        reg_cfg_written;
  logic        cfg_busy;
  logic        core_cfg_seen;
  logic [6:0]  apb_events;
  logic        apb_events_valid;
  logic [9:0]  apb_label_count;
  logic [15:0] apb_resolve_cycles;

  hlr_regs u_regs (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .scan_en            (scan_en),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_strb           (apb_strb),
    .apb_ready          (apb_ready),
    .apb_rdata          (apb_rdata),
    .apb_slverr         (apb_slverr),
    .irq                (irq),
    .reg_clip_level     (reg_clip_level),
    .reg_width          (reg_width),
    .reg_height         (reg_height),
    .reg_min_samples    (reg_min_samples),
    .reg_rebuild_en     (reg_rebuild_en),
    .reg_cfg_written    (reg_cfg_written),
    .cfg_busy           (cfg_busy),
    .core_cfg_seen      (core_cfg_seen),
    .status_events      (apb_events),
    .status_valid       (apb_events_valid),
    .status_label_count (apb_label_count),
    .status_resolve_cycles (apb_resolve_cycles)
  );

  // Clock-domain crossings
  logic [9:0]  core_clip_level;
  logic [10:0] core_width;
  logic [10:0] core_height;
  logic [3:0]  core_min_samples;
  logic        core_rebuild_en;
  logic        core_cfg_ready;
  logic [6:0]  core_events;
  logic [9:0]  core_label_count;
  logic [15:0] core_resolve_cycles;

  hlr_cdc u_cdc (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .reg_clip_level      (reg_clip_level),
    .reg_width           (reg_width),
    .reg_height          (reg_height),
    .reg_min_samples     (reg_min_samples),
    .reg_rebuild_en      (reg_rebuild_en),
    .reg_cfg_written     (reg_cfg_written),
    .cfg_busy            (cfg_busy),
    .core_cfg_seen       (core_cfg_seen),
    .core_clip_level     (core_clip_level),
    .core_width          (core_width),
    .core_height         (core_height),
    .core_min_samples    (core_min_samples),
    .core_rebuild_en     (core_rebuild_en),
    .core_cfg_ready      (core_cfg_ready),
    .core_events         (core_events),
    .core_label_count    (core_label_count),
    .core_resolve_cycles (core_resolve_cycles),
    .apb_events          (apb_events),
    .apb_events_valid    (apb_events_valid),
    .apb_label_count     (apb_label_count),
    .apb_resolve_cycles  (apb_resolve_cycles)
  );

  // Pass-1 ingress
  logic        ev_p1_frame_done;
  logic        ev_p1_frame_error;
  logic        ev_p1_line_error;
  logic        p1_frame_start;
  logic        p1_frame_start_parity;
  logic        p1_frame_end;
  logic        p1_frame_end_parity;
  logic [9:0]  p1_frame_clip_level;
  logic [10:0] p1_frame_width;
  logic [10:0] p1_frame_height;
  logic [3:0]  p1_frame_min_samples;
  logic        p1_frame_rebuild_en;
  logic        p1_frame0_ended;
  logic [1:0]  bank_free;

  logic        lb_rd_valid;
  logic [9:0]  lb_rd_word;
  logic        lb_busy;

  logic        s1_valid;
  logic        s1_marker;
  logic        s1_sof;
  logic        s1_eof;
  logic        s1_row_first;
  logic        s1_row_last;
  logic        s1_row0;
  logic [9:0]  s1_x;
  logic        s1_parity;
  logic        s1_clip_a;
  logic        s1_clip_b;
  logic [29:0] s1_color_a;
  logic [29:0] s1_color_b;
  logic        s1_tlast;
  logic        s1_tuser;

  logic        lbl_release;
  logic [1:0]  merge_release;
  logic [1:0]  stats_release;
  logic        merge_pop;
  logic        stats_pop;
  logic        merge_return;
  logic        merge_empty_return;
  logic        stats_return;

  // Sum the reservation releases
  assign merge_release = {1'b0, merge_pop} + {1'b0, merge_return} + {1'b0, merge_empty_return};
  assign stats_release = {1'b0, stats_pop} + {1'b0, stats_return};

  hlr_p1_ingress #(
    .MERGE_QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
  ) u_p1_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s_pix_tdata         (s_pix_tdata),
    .s_pix_tvalid        (s_pix_tvalid),
    .s_pix_tready        (s_pix_tready),
    .s_pix_tlast         (s_pix_tlast),
    .s_pix_tuser         (s_pix_tuser),
    .cfg_clip_level      (core_clip_level),
    .cfg_width           (core_width),
    .cfg_height          (core_height),
    .cfg_min_samples     (core_min_samples),
    .cfg_rebuild_en      (core_rebuild_en),
    .cfg_ready           (core_cfg_ready),
    .bank_free           (bank_free),
    .lbl_release         (lbl_release),
    .merge_release       (merge_release),
    .stats_release       (stats_release),
    .lb_busy             (lb_busy),
    .lb_rd_valid         (lb_rd_valid),
    .lb_rd_word          (lb_rd_word),
    .s1_valid            (s1_valid),
    .s1_marker           (s1_marker),
    .s1_sof              (s1_sof),
    .s1_eof              (s1_eof),
    .s1_row_first        (s1_row_first),
    .s1_row_last         (s1_row_last),
    .s1_row0             (s1_row0),
    .s1_x                (s1_x),
    .s1_parity           (s1_parity),
    .s1_clip_a           (s1_clip_a),
    .s1_clip_b           (s1_clip_b),
    .s1_color_a          (s1_color_a),
    .s1_color_b          (s1_color_b),
    .s1_tlast            (s1_tlast),
    .s1_tuser            (s1_tuser),
    .frame_start         (p1_frame_start),
    .frame_start_parity  (p1_frame_start_parity),
    .frame_end           (p1_frame_end),
    .frame_end_parity    (p1_frame_end_parity),
    .frame_clip_level    (p1_frame_clip_level),
    .frame_width         (p1_frame_width),
    .frame_height        (p1_frame_height),
    .frame_min_samples   (p1_frame_min_samples),
    .frame_rebuild_en    (p1_frame_rebuild_en),
    .frame0_ended        (p1_frame0_ended),
    .ev_frame_done       (ev_p1_frame_done),
    .ev_frame_error      (ev_p1_frame_error),
    .ev_line_error       (ev_p1_line_error)
  );

  // Line buffer
  logic [31:0] win_prev_b;
  logic [63:0] win_cur;
  logic [31:0] win_next_a;
  logic        lb_wr_valid;
  logic [9:0]  lb_wr_word;
  logic [63:0] lb_wr_data;

  hlr_linebuf u_linebuf (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rd_valid         (lb_rd_valid),
    .rd_word          (lb_rd_word),
    .s1_valid         (s1_valid),
    .s1_marker        (s1_marker),
    .s1_row_first     (s1_row_first),
    .s1_row_last      (s1_row_last),
    .s1_row0          (s1_row0),
    .s1_x             (s1_x),
    .win_prev_b       (win_prev_b),
    .win_cur          (win_cur),
    .win_next_a       (win_next_a),
    .wr_valid         (lb_wr_valid),
    .wr_word          (lb_wr_word),
    .wr_data          (lb_wr_data),
    .busy             (lb_busy)
  );

  // Pass-1 labeler
  logic        mb_valid;
  logic        mb_parity;
  logic        mb_eof;
  logic        mb_alloc_valid;
  logic [8:0]  mb_alloc_label;
  logic        mb_merge_valid;
  logic [8:0]  mb_merge_low;
  logic [8:0]  mb_merge_high;

  logic        sb_valid;
  logic        sb_parity;
  logic        sb_eof;
  logic        sb_alloc_valid;
  logic [8:0]  sb_alloc_label;
  logic [1:0]  sb_update_valid;
  logic [1:0][8:0]  sb_update_label;
  logic [1:0][12:0] sb_update_red;
  logic [1:0][12:0] sb_update_green;
  logic [1:0][12:0] sb_update_blue;
  logic [1:0][3:0]  sb_update_count;

  logic        frame_label_count_valid;
  logic        frame_label_count_parity;
  logic [9:0]  frame_label_count;
  logic        ev_label_overflow;

  hlr_labeler u_labeler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .s1_valid             (s1_valid),
    .s1_marker            (s1_marker),
    .s1_sof               (s1_sof),
    .s1_eof               (s1_eof),
    .s1_row_first         (s1_row_first),
    .s1_x                 (s1_x),
    .s1_parity            (s1_parity),
    .s1_clip_a            (s1_clip_a),
    .s1_clip_b            (s1_clip_b),
    .s1_color_a           (s1_color_a),
    .s1_color_b           (s1_color_b),
    .s1_tlast             (s1_tlast),
    .s1_tuser             (s1_tuser),
    .win_prev_b           (win_prev_b),
    .win_cur              (win_cur),
    .win_next_a           (win_next_a),
    .lb_wr_valid          (lb_wr_valid),
    .lb_wr_word           (lb_wr_word),
    .lb_wr_data           (lb_wr_data),
    .m_lbl_tdata          (m_lbl_tdata),
    .m_lbl_tvalid         (m_lbl_tvalid),
    .m_lbl_tready         (m_lbl_tready),
    .m_lbl_tlast          (m_lbl_tlast),
    .m_lbl_tuser          (m_lbl_tuser),
    .lbl_release          (lbl_release),
    .merge_return         (merge_return),
    .merge_empty_return   (merge_empty_return),
    .stats_return         (stats_return),
    .mb_valid             (mb_valid),
    .mb_parity            (mb_parity),
    .mb_eof               (mb_eof),
    .mb_alloc_valid       (mb_alloc_valid),
    .mb_alloc_label       (mb_alloc_label),
    .mb_merge_valid       (mb_merge_valid),
    .mb_merge_low         (mb_merge_low),
    .mb_merge_high        (mb_merge_high),
    .sb_valid             (sb_valid),
    .sb_parity            (sb_parity),
    .sb_eof               (sb_eof),
    .sb_alloc_valid       (sb_alloc_valid),
    .sb_alloc_label       (sb_alloc_label),
    .sb_update_valid      (sb_update_valid),
    .sb_update_label      (sb_update_label),
    .sb_update_red        (sb_update_red),
    .sb_update_green      (sb_update_green),
    .sb_update_blue       (sb_update_blue),
    .sb_update_count      (sb_update_count),
    .frame_label_count_valid  (frame_label_count_valid),
    .frame_label_count_parity (frame_label_count_parity),
    .frame_label_count        (frame_label_count),
    .ev_label_overflow    (ev_label_overflow)
  );

  // Union-find on the equivalence table
  logic        mu_eq_enable;
  logic        mu_eq_write;
  logic        mu_eq_bank;
  logic [8:0]  mu_eq_addr;
  logic [15:0] mu_eq_wdata;
  logic [15:0] eq0_rdata;
  logic [15:0] eq1_rdata;
  logic        merge_frame_done;
  logic        merge_frame_done_parity;

  hlr_merge #(
    .MERGE_QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
  ) u_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .mb_valid          (mb_valid),
    .mb_parity         (mb_parity),
    .mb_eof            (mb_eof),
    .mb_alloc_valid    (mb_alloc_valid),
    .mb_alloc_label    (mb_alloc_label),
    .mb_merge_valid    (mb_merge_valid),
    .mb_merge_low      (mb_merge_low),
    .mb_merge_high     (mb_merge_high),
    .pop               (merge_pop),
    .eq_enable         (mu_eq_enable),
    .eq_write          (mu_eq_write),
    .eq_bank           (mu_eq_bank),
    .eq_addr           (mu_eq_addr),
    .eq_wdata          (mu_eq_wdata),
    .eq0_rdata         (eq0_rdata),
    .eq1_rdata         (eq1_rdata),
    .frame_done        (merge_frame_done),
    .frame_done_parity (merge_frame_done_parity)
  );

  // Border accumulator
  logic        sa_st_enable;
  logic        sa_st_write;
  logic        sa_st_bank;
  logic [8:0]  sa_st_addr;
  logic [63:0] sa_st_wdata;
  logic [63:0] st0_rdata;
  logic [63:0] st1_rdata;
  logic        stats_frame_done;
  logic        stats_frame_done_parity;

  hlr_stats u_stats (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sb_valid          (sb_valid),
    .sb_parity         (sb_parity),
    .sb_eof            (sb_eof),
    .sb_alloc_valid    (sb_alloc_valid),
    .sb_alloc_label    (sb_alloc_label),
    .sb_update_valid   (sb_update_valid),
    .sb_update_label   (sb_update_label),
    .sb_update_red     (sb_update_red),
    .sb_update_green   (sb_update_green),
    .sb_update_blue    (sb_update_blue),
    .sb_update_count   (sb_update_count),
    .pop               (stats_pop),
    .st_enable         (sa_st_enable),
    .st_write          (sa_st_write),
    .st_bank           (sa_st_bank),
    .st_addr           (sa_st_addr),
    .st_wdata          (sa_st_wdata),
    .st0_rdata         (st0_rdata),
    .st1_rdata         (st1_rdata),
    .frame_done        (stats_frame_done),
    .frame_done_parity (stats_frame_done_parity)
  );

  // Label resolver
  logic        rs_active;
  logic        rs_parity;
  logic        rs_rt_parity;
  logic        rs_eq_enable;
  logic        rs_eq_write;
  logic [8:0]  rs_eq_addr;
  logic [15:0] rs_eq_wdata;
  logic        rs_st_enable;
  logic        rs_st_write;
  logic [8:0]  rs_st_addr;
  logic [63:0] rs_st_wdata;
  logic        rs_rt_active;
  logic        rs_rt_enable;
  logic        rs_rt_write;
  logic [8:0]  rs_rt_addr;
  logic [31:0] rs_rt_wdata;
  logic [31:0] ratio_a0_rdata;
  logic [31:0] ratio_a1_rdata;
  logic [31:0] ratio_b0_rdata;
  logic [31:0] ratio_b1_rdata;
  logic [1:0]  ratio_bank_ready;
  logic [1:0][9:0]  bank_clip_level;
  logic [1:0][10:0] bank_width;
  logic [1:0][10:0] bank_height;
  logic [1:0][9:0]  bank_label_count;
  logic [1:0]       bank_rebuild_en;
  logic        p2_frame_done;
  logic        p2_frame_done_parity;
  logic        ev_resolve_done;

  hlr_resolver u_resolver (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .frame_start              (p1_frame_start),
    .frame_start_parity       (p1_frame_start_parity),
    .frame_end                (p1_frame_end),
    .frame_end_parity         (p1_frame_end_parity),
    .frame_clip_level         (p1_frame_clip_level),
    .frame_width              (p1_frame_width),
    .frame_height             (p1_frame_height),
    .frame_min_samples        (p1_frame_min_samples),
    .frame_rebuild_en         (p1_frame_rebuild_en),
    .frame_label_count_valid  (frame_label_count_valid),
    .frame_label_count_parity (frame_label_count_parity),
    .frame_label_count        (frame_label_count),
    .merge_frame_done         (merge_frame_done),
    .merge_frame_done_parity  (merge_frame_done_parity),
    .stats_frame_done         (stats_frame_done),
    .stats_frame_done_parity  (stats_frame_done_parity),
    .bank_free                (bank_free),
    .active                   (rs_active),
    .parity                   (rs_parity),
    .rt_parity                (rs_rt_parity),
    .eq_enable                (rs_eq_enable),
    .eq_write                 (rs_eq_write),
    .eq_addr                  (rs_eq_addr),
    .eq_wdata                 (rs_eq_wdata),
    .eq0_rdata                (eq0_rdata),
    .eq1_rdata                (eq1_rdata),
    .st_enable                (rs_st_enable),
    .st_write                 (rs_st_write),
    .st_addr                  (rs_st_addr),
    .st_wdata                 (rs_st_wdata),
    .st0_rdata                (st0_rdata),
    .st1_rdata                (st1_rdata),
    .rt_active                (rs_rt_active),
    .rt_enable                (rs_rt_enable),
    .rt_write                 (rs_rt_write),
    .rt_addr                  (rs_rt_addr),
    .rt_wdata                 (rs_rt_wdata),
    .ratio_a0_rdata           (ratio_a0_rdata),
    .ratio_a1_rdata           (ratio_a1_rdata),
    .ratio_bank_ready         (ratio_bank_ready),
    .bank_clip_level          (bank_clip_level),
    .bank_width               (bank_width),
    .bank_height              (bank_height),
    .bank_label_count         (bank_label_count),
    .bank_rebuild_en          (bank_rebuild_en),
    .p2_frame_done            (p2_frame_done),
    .p2_frame_done_parity     (p2_frame_done_parity),
    .ev_resolve_done          (ev_resolve_done),
    .resolve_cycles           (core_resolve_cycles)
  );

  // Pass-2 fill
  logic        p2_rt_a_enable;
  logic        p2_rt_b_enable;
  logic        p2_rt_bank;
  logic [8:0]  p2_rt_a_addr;
  logic [8:0]  p2_rt_b_addr;
  logic        ev_p2_frame_done;
  logic        ev_p2_frame_error;

  hlr_p2_fill u_p2_fill (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .s_rpl_tdata          (s_rpl_tdata),
    .s_rpl_tvalid         (s_rpl_tvalid),
    .s_rpl_tready         (s_rpl_tready),
    .s_rpl_tlast          (s_rpl_tlast),
    .s_rpl_tuser          (s_rpl_tuser),
    .m_rgb_tdata          (m_rgb_tdata),
    .m_rgb_tvalid         (m_rgb_tvalid),
    .m_rgb_tready         (m_rgb_tready),
    .m_rgb_tlast          (m_rgb_tlast),
    .m_rgb_tuser          (m_rgb_tuser),
    .cfg_ready            (core_cfg_ready),
    .p1_frame0_ended      (p1_frame0_ended),
    .ratio_bank_ready     (ratio_bank_ready),
    .bank_clip_level      (bank_clip_level),
    .bank_width           (bank_width),
    .bank_height          (bank_height),
    .bank_label_count     (bank_label_count),
    .bank_rebuild_en      (bank_rebuild_en),
    .rt_a_enable          (p2_rt_a_enable),
    .rt_b_enable          (p2_rt_b_enable),
    .rt_bank              (p2_rt_bank),
    .rt_a_addr            (p2_rt_a_addr),
    .rt_b_addr            (p2_rt_b_addr),
    .ratio_a0_rdata       (ratio_a0_rdata),
    .ratio_a1_rdata       (ratio_a1_rdata),
    .ratio_b0_rdata       (ratio_b0_rdata),
    .ratio_b1_rdata       (ratio_b1_rdata),
    .frame_done           (p2_frame_done),
    .frame_done_parity    (p2_frame_done_parity),
    .ev_frame_done        (ev_p2_frame_done),
    .ev_frame_error       (ev_p2_frame_error)
  );

  // Collect the status events
  assign core_events = {ev_p2_frame_error, ev_p1_line_error, ev_p1_frame_error, ev_label_overflow,
                        ev_p2_frame_done, ev_resolve_done, ev_p1_frame_done};

  // Hold the last label count
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_label_count <= '0;
    end else if (frame_label_count_valid) begin
      core_label_count <= frame_label_count;
    end
  end

  // Switch the equivalence banks
  logic [1:0] eq_by_resolver;
  logic [1:0] eq_enable;
  logic [1:0] eq_write;
  logic [1:0][8:0]  eq_addr;
  logic [1:0][15:0] eq_wdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_eq_select
    assign eq_by_resolver[bank] = rs_active && (rs_parity == bank[0]);
    assign eq_enable[bank] = eq_by_resolver[bank] ? rs_eq_enable : (mu_eq_enable && (mu_eq_bank == bank[0]));
    assign eq_write[bank]  = eq_by_resolver[bank] ? rs_eq_write  : mu_eq_write;
    assign eq_addr[bank]   = eq_by_resolver[bank] ? rs_eq_addr   : mu_eq_addr;
    assign eq_wdata[bank]  = eq_by_resolver[bank] ? rs_eq_wdata  : mu_eq_wdata;
  end

  hlr_sram_512x16 u_eq0 (
    .clk    (clk),
    .enable (eq_enable[0]),
    .write  (eq_write[0]),
    .addr   (eq_addr[0]),
    .wdata  (eq_wdata[0]),
    .rdata  (eq0_rdata)
  );

  hlr_sram_512x16 u_eq1 (
    .clk    (clk),
    .enable (eq_enable[1]),
    .write  (eq_write[1]),
    .addr   (eq_addr[1]),
    .wdata  (eq_wdata[1]),
    .rdata  (eq1_rdata)
  );

  // Switch the statistics banks
  logic [1:0] st_enable;
  logic [1:0] st_write;
  logic [1:0][8:0]  st_addr;
  logic [1:0][63:0] st_wdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_st_select
    assign st_enable[bank] = eq_by_resolver[bank] ? rs_st_enable : (sa_st_enable && (sa_st_bank == bank[0]));
    assign st_write[bank]  = eq_by_resolver[bank] ? rs_st_write  : sa_st_write;
    assign st_addr[bank]   = eq_by_resolver[bank] ? rs_st_addr   : sa_st_addr;
    assign st_wdata[bank]  = eq_by_resolver[bank] ? rs_st_wdata  : sa_st_wdata;
  end

  hlr_sram_512x64 u_st0 (
    .clk    (clk),
    .enable (st_enable[0]),
    .write  (st_write[0]),
    .addr   (st_addr[0]),
    .wdata  (st_wdata[0]),
    .rdata  (st0_rdata)
  );

  hlr_sram_512x64 u_st1 (
    .clk    (clk),
    .enable (st_enable[1]),
    .write  (st_write[1]),
    .addr   (st_addr[1]),
    .wdata  (st_wdata[1]),
    .rdata  (st1_rdata)
  );

  // Write both ratio copies from the resolver, so that pass 2 can read one copy per pixel.
  logic [1:0] rt_by_resolver;
  logic [1:0] rt_a_enable;
  logic [1:0] rt_b_enable;
  logic [1:0] rt_write;
  logic [1:0][8:0] rt_a_addr;
  logic [1:0][8:0] rt_b_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_rt_select
    assign rt_by_resolver[bank] = rs_rt_active && (rs_rt_parity == bank[0]);
    assign rt_a_enable[bank] = rt_by_resolver[bank] ? rs_rt_enable : (p2_rt_a_enable && (p2_rt_bank == bank[0]));
    assign rt_b_enable[bank] = rt_by_resolver[bank] ? (rs_rt_enable && rs_rt_write) : (p2_rt_b_enable && (p2_rt_bank == bank[0]));
    assign rt_write[bank]    = rt_by_resolver[bank] && rs_rt_write;
    assign rt_a_addr[bank]   = rt_by_resolver[bank] ? rs_rt_addr : p2_rt_a_addr;
    assign rt_b_addr[bank]   = rt_by_resolver[bank] ? rs_rt_addr : p2_rt_b_addr;
  end

  hlr_sram_512x32 u_ratio_a0 (
    .clk    (clk),
    .enable (rt_a_enable[0]),
    .write  (rt_write[0]),
    .addr   (rt_a_addr[0]),
    .wdata  (rs_rt_wdata),
    .rdata  (ratio_a0_rdata)
  );

  hlr_sram_512x32 u_ratio_b0 (
    .clk    (clk),
    .enable (rt_b_enable[0]),
    .write  (rt_write[0]),
    .addr   (rt_b_addr[0]),
    .wdata  (rs_rt_wdata),
    .rdata  (ratio_b0_rdata)
  );

  hlr_sram_512x32 u_ratio_a1 (
    .clk    (clk),
    .enable (rt_a_enable[1]),
    .write  (rt_write[1]),
    .addr   (rt_a_addr[1]),
    .wdata  (rs_rt_wdata),
    .rdata  (ratio_a1_rdata)
  );

  hlr_sram_512x32 u_ratio_b1 (
    .clk    (clk),
    .enable (rt_b_enable[1]),
    .write  (rt_write[1]),
    .addr   (rt_b_addr[1]),
    .wdata  (rs_rt_wdata),
    .rdata  (ratio_b1_rdata)
  );

endmodule
