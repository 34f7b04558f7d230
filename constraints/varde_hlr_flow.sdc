# Varde-HLR constraints, flow

# Func timing with test_mode and scan_en left free. Under case analysis the flow would
# neither buffer scan_en (6,400 scan enables saw a 125 ns slew) nor repair the shift paths.
set hlr_clk_period 8.51
set hlr_pclk_period 20.0
set hlr_test_value free
source constraints/varde_hlr_common.sdc
