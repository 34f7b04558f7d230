# Scan chains and tie cells

# Stitch the scan chains
source $::env(VARDE_LIB)/scan.tcl
::varde::scan_stitch

# Buffer the ports left over
::varde::buffer_ports_left sg13g2_buf_2 {clk pclk}

# Share tie cells between pins
# Every flop without a reset has its reset pin tied high, and the flow's tie repair gives
# each pin its own tie (6,400 of them, 7% of the cell area).
source $::env(VARDE_LIB)/ties.tcl
::varde::share_ties 8 40.0

# Connect the port buffers' supplies
global_connect
