# Varde-HLR constraints, flow

# Time the func mode with scan_en left free. Held at 0, its net would not be buffered (a 125 ns
# slew over 6,400 scan enable pins) and the shift paths would get no hold repair.
source constraints/varde_hlr_grade.sdc
set hlr_clk_period $hlr_grade_period
set hlr_pclk_period 20.0
set hlr_test_mode 0
set hlr_scan_en free
source constraints/varde_hlr_common.sdc
