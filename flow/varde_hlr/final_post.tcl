# Timing of the extracted layout

source $::env(VARDE_LIB)/varde.tcl

# Report slack and SRAM leads
::varde::report_slack "final"
::varde::report_sram_lead

# Report the leaf arrival spread
foreach clock {clk pclk} {
  foreach {corner side} {slow max fast min} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend arrivals [get_property $pin arrival_${side}_rise]
    }
    set arrivals [lsort -real $arrivals]
    utl::info FLW 9122 [format "varde clock: %s leaves at the %s corner, %d registers, %.3f to %.3f ns, mean %.3f ns" \
      $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
