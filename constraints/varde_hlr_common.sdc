# Varde-HLR constraints, shared by the modes

# Read the sign-off helpers
source /opt/signoff/sdc.tcl

# Set bounds, drivers and budgets
set hlr_cdc_bound   $hlr_grade_period
set hlr_port_driver sg13g2_buf_4
set hlr_port_load   0.010
set hlr_budget(pix) 3.8
set hlr_budget(rpl) 4.3
set hlr_budget(lbl) 3.4
set hlr_budget(rgb) 3.8
set hlr_budget(apb) 8.0

# Give the test ports a quarter of their clock's period, because no budget is stated for them.
set hlr_budget(test_clk)  [expr {0.25 * $hlr_clk_period}]
set hlr_budget(test_pclk) [expr {0.25 * $hlr_pclk_period}]

# Create the clocks
create_clock -name clk -period $hlr_clk_period [get_ports clk]
create_clock -name pclk -period $hlr_pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagate the clocks once the tree is built. Port delays count from the mean clock arrival,
# so the mode file must be sourced again after the clock tree, with ::clock_tree_built set to 1.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test_mode constant, because it is static within a mode. At 0 (func) it keeps the reset
# synchronizers, and at 1 (shift) it bypasses them.
set_case_analysis $hlr_test_mode [get_ports test_mode]

# Hold scan_en unless left free
if {$hlr_scan_en ne "free"} {
  # Hold scan_en constant, because it is static within a mode. At 0 (func) it selects the
  # functional inputs, and at 1 (shift) the scan chains and open clock gates.
  set_case_analysis $hlr_scan_en [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell $hlr_port_driver -pin X [all_inputs]
set_load $hlr_port_load [all_outputs]

# Budget ports against a clock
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

# Budget the front-end pixels
hlr_port_budget clk $hlr_budget(pix) \
  [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}] [get_ports s_pix_tready]

# Budget the replay stream
hlr_port_budget clk $hlr_budget(rpl) \
  [get_ports {s_rpl_tdata[*] s_rpl_tvalid s_rpl_tlast s_rpl_tuser}] [get_ports s_rpl_tready]

# Budget the label stream
hlr_port_budget clk $hlr_budget(lbl) \
  [get_ports m_lbl_tready] [get_ports {m_lbl_tdata[*] m_lbl_tvalid m_lbl_tlast m_lbl_tuser}]

# Budget the rebuilt pixels
hlr_port_budget clk $hlr_budget(rgb) \
  [get_ports m_rgb_tready] [get_ports {m_rgb_tdata[*] m_rgb_tvalid m_rgb_tlast m_rgb_tuser}]

# Budget the test ports
hlr_port_budget clk $hlr_budget(test_clk) \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Time the core reset
# Give rst_n a zero input delay on clk to keep it constrained. The bound below times it,
# because it is asynchronous.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
# Bound rst_n to one func clk period, because it has no clock outside the block. The bound covers
# its paths into the synchronizer and, in test mode, to the reset pins.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_ports rst_n]
# Skip the hold check on rst_n, because it is asynchronous and only the bound above applies.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------- pclk

# Budget the APB ports
hlr_port_budget pclk $hlr_budget(apb) \
  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}] \
  [get_ports {apb_ready apb_rdata[*] apb_slverr}]

# Budget the interrupt
hlr_port_budget pclk $hlr_budget(apb) [list] [get_ports irq]

# Budget scan chain 7
hlr_port_budget pclk $hlr_budget(test_pclk) [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]

# Time the APB reset
# Give presetn a zero input delay on pclk to keep it constrained. The bound below times it,
# because it is asynchronous.
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports presetn]
# Bound presetn to one func clk period, because it has no clock outside the block. The bound covers
# its paths into the synchronizer and, in test mode, to the reset pins.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_ports presetn]
# Skip the hold check on presetn, because it is asynchronous and only the bound above applies.
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------- clk and pclk

# Every crossing goes through hlr_cdc, as toggle handshakes over two-flop hlr_sync with the data
# held while qualified.
# Bound every clk to pclk crossing by one func clk period whatever the edges, because the clocks
# are asynchronous.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_clocks clk] -to [get_clocks pclk]
# Skip hold from clk to pclk, because these crossings land in synchronizers or on held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound every pclk to clk crossing by one func clk period whatever the edges, because the clocks
# are asynchronous.
set_max_delay -ignore_clock_latency $hlr_cdc_bound -from [get_clocks pclk] -to [get_clocks clk]
# Skip hold from pclk to clk, because these crossings land in synchronizers or on held data.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
