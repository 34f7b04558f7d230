# Static IR drop at placement

source [file join [file dirname [info script]] .. flow lib session.tcl]

::varde::open_db [::varde::env VARDE_DB]

# Estimate power at activity 0.2
estimate_parasitics -placement
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power -corner slow

# Solve each rail
foreach {net volts} {VDD 1.08 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file [file join [::varde::env VARDE_REPORTS] place_ir_$net.csv]
}
