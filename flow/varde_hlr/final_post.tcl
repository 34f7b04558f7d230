# Timing of the extracted layout

source $::env(VARDE_LIB)/varde.tcl
::varde::report_slack "final"
::varde::report_sram_lead
report_clock_skew
