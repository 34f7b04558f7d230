# Varde-HLR constraints, mode func

source constraints/varde_hlr_grade.sdc
set hlr_clk_period $hlr_grade_period
set hlr_pclk_period 20.0
set hlr_test_mode 0
set hlr_scan_en 0
source constraints/varde_hlr_common.sdc
