# Timing models against flat timing

source [file join [file dirname [info script]] .. flow lib session.tcl]

set side [::varde::env VARDE_SIDE]
set corner [::varde::env VARDE_CORNER]
set out [::varde::env VARDE_VIEWS_OUT]
set table [::varde::env VARDE_TABLE]
set platform [file join [::varde::env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set load [::varde::env VARDE_LOAD]

proc need {path what} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL compare: $what $path is missing or empty"
    exit 1
  }
}

# Name the corner's libraries
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs(slow) [::varde::kit_var VARDE_MACRO_SLOW_LIBS]
set macro_libs(fast) [::varde::kit_var VARDE_MACRO_FAST_LIBS]
set macro_libs(typ) [::varde::kit_var VARDE_MACRO_TYP_LIBS]
if {![info exists cell_lib($corner)]} { error "compare: corner $corner is not slow, fast or typ" }

# Read the resolved port constraints
set sdc $out/varde_hlr_func.sdc
need $sdc "resolved func SDC"
set f [open $sdc]
set text [read $f]
close $f
set text [string map [list "\\\n" " "] $text]
set clocks {}
set port_clock {}
set uncertainty {}
set cases {}
set hold_free {}
foreach line [split $text "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{([^\}]+)\}\]} $line -> name period port]} {
    lappend clocks [list $name $period $port]
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> dir clock port]} {
    dict set port_clock $port [list $dir $clock]
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> which value clock]} {
    lappend uncertainty [list $which $value $clock]
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} {
    lappend cases [list $value $port]
  } elseif {[regexp {^set_false_path -hold\s+-from (.*)$} $line -> from] && [regexp {get_ports} $from]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] { lappend hold_free $port }
  }
}
if {[llength $clocks] != 2 || [dict size $port_clock] == 0} {
  puts "FAIL compare: read [llength $clocks] clocks and [dict size $port_clock] constrained ports from $sdc"
  exit 1
}

# Load the design
read_liberty $cell_lib($corner)
if {$side eq "flat"} {
  foreach lib $macro_libs($corner) { read_liberty $lib }
  need $out/varde_hlr.v netlist
  need $out/varde_hlr_$corner.spef "$corner SPEF"
  read_verilog $out/varde_hlr.v
  link_design varde_hlr
  read_spef $out/varde_hlr_$corner.spef
} elseif {$side eq "model"} {
  set model [::varde::env VARDE_MODEL_LIB $out/varde_hlr_func_$corner.lib]
  need $model "timing model"
  read_liberty $model

  # Write the model's wrapper
  need $out/varde_hlr.lef "abstract LEF"
  set f [open $out/varde_hlr.lef]
  set lef [read $f]
  close $f
  set buses {}
  foreach {-> pin dir} [regexp -all -inline {\n  PIN (\S+)\s+DIRECTION (\w+) ;} $lef] {
    if {$dir eq "INOUT"} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
      dict set buses $base [list [string tolower $dir] $width]
    } else {
      dict set buses $pin [list [string tolower $dir] 0]
    }
  }
  set wrapper [file join $out work compare_wrapper.v]
  file mkdir [file dirname $wrapper]
  set f [open $wrapper w]
  puts $f "// Written by scripts/compare_models.tcl: ports of the abstract, straight to the model"
  puts $f "module varde_hlr_model_top ([join [dict keys $buses] {, }]);"
  dict for {name info} $buses {
    lassign $info dir width
    puts $f [expr {$width ? "  $dir \[[expr {$width - 1}]:0\] $name;" : "  $dir $name;"}]
  }
  puts $f "  varde_hlr u_block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
  puts $f "endmodule"
  close $f
  read_verilog $wrapper
  link_design varde_hlr_model_top
} else {
  error "compare: VARDE_SIDE $side is not flat or model"
}

# Constrain both sides alike
# Set zero port delays, no driving cell and no input transition, as the model was written.
# Derate neither side, because the model writer leaves the derate out of the arcs.
foreach clock $clocks {
  lassign $clock name period port
  create_clock -name $name -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
foreach item $uncertainty {
  lassign $item which value clock
  set_clock_uncertainty -$which $value [get_clocks $clock]
}
foreach item $cases {
  lassign $item value port
  set_case_analysis $value [get_ports $port]
}
foreach port $hold_free {
  set_false_path -hold -from [get_ports $port]
}
dict for {port info} $port_clock {
  lassign $info dir clock
  set_${dir}_delay 0 -clock [get_clocks $clock] [get_ports $port]
}

# Find a port's worst slack
proc worst {dir port delay} {
  set ends [find_timing_paths [expr {$dir eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $delay]
  if {[llength $ends] == 0} { return "-" }
  set slack [get_property [lindex $ends 0] slack]
  if {$slack eq "" || abs($slack) > 1e20} { return "-" }
  return [format %.4f $slack]
}

# Write each port's worst slacks
# Run each output load in a session of its own, because with SPEF the timer keeps the net
# loads of the first set_load on port nets after later ones.
set rows {}
set_load -pin_load $load [all_outputs]
dict for {port info} $port_clock {
  lassign $info dir clock
  lappend rows [list $port $dir [expr {$dir eq "input" ? "-" : $load}] [worst $dir $port max] [worst $dir $port min]]
}
set f [open $table w]
puts $f "# port direction load_pf setup_slack_ns hold_slack_ns ($side, $corner corner)"
foreach row $rows { puts $f [join $row " "] }
close $f
puts "compare: $side $corner: [llength $rows] rows written to $table"
