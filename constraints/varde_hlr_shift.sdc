# Varde-HLR constraints, mode shift

set hlr_clk_period 40.0
set hlr_pclk_period 40.0
set hlr_test_value 1
source constraints/varde_hlr_common.sdc
