# Session with the flow's views

source [file join [file dirname [info script]] varde.tcl]

# Read a kit variable
proc ::varde::kit_var {name} {
  set mk [env VARDE_KIT_MK]
  set f [open $mk]
  set text [read $f]
  close $f
  if {![regexp -line "^$name = (.*)$" $text -> value]} { error "varde: $name not in $mk" }
  return $value
}

# Open a database with views
proc ::varde::open_db {db {sdc constraints/varde_hlr_func.sdc}} {
  set platform [file join [env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
  define_corners slow fast
  foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [kit_var VARDE_MACRO_SLOW_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [kit_var VARDE_MACRO_FAST_LIBS]] {
    read_liberty -corner fast $lib
  }
  read_db $db
  if {$sdc ne ""} {
    cd [env VARDE_ROOT]
    read_sdc $sdc
  }
  source $platform/setRC.tcl
}
