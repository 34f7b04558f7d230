# Varde-HLR constraints, mode func

set hlr_clk_period 8.51
set hlr_pclk_period 20.0
set hlr_test_mode 0
set hlr_scan_en 0
source constraints/varde_hlr_common.sdc
