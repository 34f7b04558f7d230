# Timing at global route

source $::env(VARDE_LIB)/varde.tcl
::varde::report_slack "global route"
::varde::report_sram_lead
