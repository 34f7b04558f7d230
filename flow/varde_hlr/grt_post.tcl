# Timing at global route

source $::env(VARDE_LIB)/varde.tcl

# Report slack and SRAM leads
::varde::report_slack "global route"
::varde::report_sram_lead
