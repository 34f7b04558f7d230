# Flow check

source [file join [file dirname [info script]] .. flow lib session.tcl]
source [file join [file dirname [info script]] .. flow lib checks.tcl]

# Check one mode a session (VARDE_MODE), because the SDC cannot be unloaded.
set mode [::varde::env VARDE_MODE func]
puts "flow check: [::varde::env VARDE_DB], mode $mode"
::varde::open_db [::varde::env VARDE_DB] ""

# Read the mode's constraints
set warnings [::varde::read_sdc_warnings [::varde::env VARDE_SDC constraints/varde_hlr_$mode.sdc]]
::varde::result "sdc_$mode" [expr {[llength $warnings] == 0}] \
  [expr {[llength $warnings] ? [join [lrange $warnings 0 5] "; "] : "every name matches"}]
set lines [::varde::check_setup_lines]
::varde::result "constrained_$mode" [expr {[llength $lines] == 0}] \
  [expr {[llength $lines] ? [join [lrange $lines 0 5] "; "] : "check_setup clean"}]

# Check layout in func only
if {$mode ne "func"} {
  if {[::varde::verdict "FLOW CHECK"]} { exit 1 }
  exit 0
}

# Check the macros
set problems [::varde::macro_problems]
::varde::result macros_legal [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength [::varde::macros]] macros fixed, in the core, on grid, apart"}]

# Check the supply connections
set problems [::varde::supply_problems]
::varde::result supplies_connected [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "every supply pin on its net, every macro supply pin under a via"}]

# Check the power grid
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} msg]}]
  ::varde::result grid_$net $ok [expr {$ok ? "all grid shapes connected" : $msg}]
}

if {[::varde::verdict "FLOW CHECK"]} { exit 1 }
