# Varde-HLR constraints, shared by the modes

# A mode file sets hlr_clk_period, hlr_pclk_period, hlr_test_mode and hlr_scan_en (0, 1
# or free), then sources this file from the project's root. Port delays count from the mean clock arrival, so source
# the mode file again after the clock tree, with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl

# Crossing bound, port drivers, loads and budgets
set hlr_cdc_bound   8.51
set hlr_port_driver sg13g2_buf_4
set hlr_port_load   0.010
set hlr_budget(pix) 3.8
set hlr_budget(rpl) 4.3
set hlr_budget(lbl) 3.4
set hlr_budget(rgb) 3.8
set hlr_budget(apb) 8.0

# Give the test ports a quarter of their clock's period, since no budget is stated for them
set hlr_budget(test_clk)  [expr {0.25 * $hlr_clk_period}]
set hlr_budget(test_pclk) [expr {0.25 * $hlr_pclk_period}]

# Clocks
create_clock -name clk -period $hlr_clk_period [get_ports clk]
create_clock -name pclk -period $hlr_pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode is static in a mode: 0 in func keeps the reset synchronizers, 1 in shift bypasses them.
set_case_analysis $hlr_test_mode [get_ports test_mode]

# Hold scan_en, except in the flow's own copy
if {$hlr_scan_en ne "free"} {
  # scan_en is static in a mode: 0 in func selects the functional inputs, 1 in shift the chains and open clock gates.
  set_case_analysis $hlr_scan_en [get_ports scan_en]
}

# Port environment, clocks included
set_driving_cell -lib_cell $hlr_port_driver -pin X [all_inputs]
set_load $hlr_port_load [all_outputs]

proc hlr_port_budget {clock budget inputs outputs} {
  set at [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$at -max $budget $inputs
    set_input_delay {*}$at -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$at -max $budget $outputs
    set_output_delay {*}$at -min 0.0 $outputs
  }
}

# ---------------------------------------------------------------------- clk

# Front-end pixels
hlr_port_budget clk $hlr_budget(pix) \
  [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}] [get_ports s_pix_tready]

# Replay
hlr_port_budget clk $hlr_budget(rpl) \
  [get_ports {s_rpl_tdata[*] s_rpl_tvalid s_rpl_tlast s_rpl_tuser}] [get_ports s_rpl_tready]

# Labels
hlr_port_budget clk $hlr_budget(lbl) \
  [get_ports m_lbl_tready] [get_ports {m_lbl_tdata[*] m_lbl_tvalid m_lbl_tlast m_lbl_tuser}]

# Rebuilt pixels
hlr_port_budget clk $hlr_budget(rgb) \
  [get_ports m_rgb_tready] [get_ports {m_rgb_tdata[*] m_rgb_tvalid m_rgb_tlast m_rgb_tuser}]

# Test and scan chains 0 to 6
hlr_port_budget clk $hlr_budget(test_clk) \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Core reset
# rst_n is asynchronous: a zero delay on clk keeps it constrained, and the bound below times it.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
# rst_n has no clock outside: its paths into the synchronizer and, in test mode, the reset pins get one clk period.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_ports rst_n]
# rst_n is asynchronous: no hold check, only the bound above.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------- pclk

# APB
hlr_port_budget pclk $hlr_budget(apb) \
  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}] \
  [get_ports {apb_ready apb_rdata[*] apb_slverr}]

# Interrupt
hlr_port_budget pclk $hlr_budget(apb) [list] [get_ports irq]

# Scan chain 7
hlr_port_budget pclk $hlr_budget(test_pclk) [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# APB reset
# presetn is asynchronous: a zero delay on pclk keeps it constrained, and the bound below times it.
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports presetn]
# presetn has no clock outside: its paths into the synchronizer and, in test mode, the reset pins get one clk period.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_ports presetn]
# presetn is asynchronous: no hold check, only the bound above.
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------- clk and pclk

# Crossings go through hlr_cdc only: toggle handshakes over two-flop hlr_sync, with the data held while qualified.
# clk to pclk is asynchronous: bound every crossing by one clk period, whatever the edges.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk crossings land in synchronizers or on held data: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk is asynchronous: bound every crossing by one clk period, whatever the edges.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk crossings land in synchronizers or on held data: no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
