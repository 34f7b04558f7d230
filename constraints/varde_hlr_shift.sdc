# Varde-HLR constraints, mode shift

source constraints/varde_hlr_grade.sdc
set hlr_clk_period 40.0
set hlr_pclk_period 40.0
set hlr_test_mode 1
set hlr_scan_en 1
source constraints/varde_hlr_common.sdc
