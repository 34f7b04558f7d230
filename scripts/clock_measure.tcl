# Clock tree measurement

source [file join [file dirname [info script]] .. flow lib checks.tcl]
source [file join [file dirname [info script]] .. flow lib session.tcl]
source [file join [file dirname [info script]] .. flow varde_hlr sram_leads.tcl]

set corner [::varde::env VARDE_CORNER]
set db [::varde::env VARDE_DB]
set out [::varde::env VARDE_OUT]
set sdc [::varde::env VARDE_SDC constraints/varde_hlr_func.sdc]

# Set the specification's macro count
set macro_count 10
if {$corner ni {slow fast}} { error "clock measure: corner $corner is neither slow nor fast" }
if {![file exists $db]} { error "clock measure: no database $db" }
puts "clock measure: $corner corner, $db"

# Load this corner alone
set platform [file join [::varde::env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set libs(slow) [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [::varde::kit_var VARDE_MACRO_SLOW_LIBS]]
set libs(fast) [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [::varde::kit_var VARDE_MACRO_FAST_LIBS]]
foreach lib $libs($corner) {
  if {![file exists $lib]} { error "clock measure: no Liberty $lib" }
  read_liberty $lib
}
read_db $db

# Extract or estimate the parasitics
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "clock measure: the port clk has no net" }
source $platform/setRC.tcl
if {[$clock_net getWire] ne "NULL"} {
  set rules $platform/rcx_patterns.rules
  if {![file exists $rules]} { error "clock measure: no extraction rules $rules" }

  # Run the extractor in the report's folder, because it leaves a capacitance file in the working folder.
  cd [file dirname $out]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules

  # Scale the capacitance by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does.
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef [file rootname $out].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing ($rules), capacitance times $scale"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Read the post-tree constraints
set ::clock_tree_built 1
cd [::varde::env VARDE_ROOT]
if {![file exists $sdc]} { error "clock measure: no constraints $sdc" }
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the report header
set f [open $out w]
puts $f "== clock tree, $corner corner"
puts $f "database     $db"
puts $f "constraints  $sdc, read with ::clock_tree_built 1, clocks propagated"
puts $f "parasitics   $parasitics"
puts $f "arrivals     late arrival of the rising edge, derates included"

# Read the clock-path slew limits
set sdc_copy [file rootname $out].sdc
write_sdc $sdc_copy
set sdc_limit {}
set copy [open $sdc_copy]
foreach line [split [read $copy] "\n"] {
  if {![regexp {^set_max_transition (.*) \[get_clocks \{([^\}]+)\}\]} $line -> options clocks]} continue
  if {[lsearch $options -clock_path] < 0 && [lsearch $options -data_path] >= 0} continue
  set value [lindex $options end]
  foreach clock $clocks {
    if {![dict exists $sdc_limit $clock] || $value < [dict get $sdc_limit $clock]} { dict set sdc_limit $clock $value }
  }
}
close $copy

# Walk each clock tree
proc tree_of {port} {
  set start [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set depth [dict create [get_full_name $start] 0]
  set nets {}
  set todo [list $start]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    set level [dict get $depth [get_full_name $net]]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
      foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if {![llength [get_property $out clocks]] || $out_net in {"" NULL}} continue
        if {[dict exists $depth [get_full_name $out_net]]} continue
        dict set depth [get_full_name $out_net] [expr {$level + 1}]
        lappend todo $out_net
      }
    }
  }
  return [list $nets $depth]
}

# Count the SRAM macros
set macros [get_cells -quiet u_*.u_macro]
set macro_names [lmap cell $macros { get_full_name $cell }]
::varde::result macros [expr {[llength $macros] == $macro_count}] \
  "[llength $macros] SRAM macros named u_*.u_macro, $macro_count in the specification"

# Measure insertion delay and skew
puts $f ""
puts $f [format "%-6s %9s %8s %8s %8s %8s  %s" clock registers "min ns" "mean ns" "max ns" "skew ns" "tree cells"]
foreach clock {clk pclk} {
  lassign [tree_of $clock] nets depth
  set cells {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output"} continue
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set tree($clock) $nets
  set falling [all_registers -fall_clock [get_clocks $clock] -clock_pins -edge_triggered]
  if {[llength $falling]} {
    ::varde::result falling_$clock 0 "[llength $falling] registers on the falling edge, which this measure leaves out"
  }
  set arrivals {}
  set levels {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $macro_names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      ::varde::result arrival_$clock 0 "[get_full_name $pin] has no arrival of $clock"
      continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [dict exists $depth [get_full_name $net]]} {
      lappend levels [dict get $depth [get_full_name $net]]
    } else {
      lappend levels 0
    }
  }
  if {![llength $arrivals]} {
    ::varde::result registers_$clock 0 "no register clock pin on $clock"
    continue
  }
  set sorted [lsort -real -index 1 $arrivals]
  set low [lindex $sorted 0 1]
  set high [lindex $sorted end 1]
  set total 0.0
  foreach item $arrivals { set total [expr {$total + [lindex $item 1]}] }
  set mean($clock) [expr {$total / [llength $arrivals]}]
  # Require two cells above every register, because a register on the port's net or behind
  # its first cell has no tree above it.
  set shallow [tcl::mathfunc::min {*}$levels]
  ::varde::result tree_$clock [expr {$shallow >= 2}] \
    "[dict size $cells] cells, [llength $arrivals] registers [format "%d to %d" $shallow [tcl::mathfunc::max {*}$levels]] cells from the port"
  puts $f [format "%-6s %9d %8.3f %8.3f %8.3f %8.3f  %d" $clock [llength $arrivals] $low $mean($clock) $high \
    [expr {$high - $low}] [dict size $cells]]
  puts $f [format "       earliest %s, latest %s" [lindex $sorted 0 0] [lindex $sorted end 0]]
}
if {$corner eq "slow" && [info exists mean(clk)]} {
  puts $f "       the specification aims at a clk skew under 0.30 ns here, a figure and not a check"
} else {
  puts $f "       skew and insertion delay have no target at this corner: figures only"
}

# Find a worst slack
proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return "none" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Measure each SRAM's clock lead and its read and input slack
# The read slack ends at the registers that A_DOUT drives, and the input slack at the macro's
# address, data, mask and enable pins.
puts $f ""
puts $f "SRAM clock lead over the mean clk register arrival, against the specification's window for this corner"
puts $f "with the setup and hold slack of each macro's reads and inputs"
puts $f [format "  %-30s %8s %8s %14s %9s %9s %9s %9s" macro "arrival" "lead" "window" "read" "input" "read h" "input h"]
foreach cell [lsort $macro_names] {
  set pin [get_pins -quiet $cell/A_CLK]
  if {![llength $pin] || ![info exists mean(clk)]} {
    ::varde::result lead_$cell 0 "no A_CLK or no clk register arrival to compare"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set lead [expr {$mean(clk) - $arrival}]
  lassign [::varde::lead_window $cell $corner] low high
  set inputs [get_pins $cell/A_* -filter "direction == input"]
  set read [worst_slack max -through [get_pins $cell/A_DOUT*]]
  set input [worst_slack max -to $inputs]
  set read_hold [worst_slack min -through [get_pins $cell/A_DOUT*]]
  set input_hold [worst_slack min -to $inputs]
  if {"none" in [list $read $input $read_hold $input_hold]} {
    ::varde::result slack_$cell 0 "a read or input path of $cell has no slack"
  }
  puts $f [format "  %-30s %8.3f %8.3f %6.2f to %4.2f %9s %9s %9s %9s" $cell $arrival $lead $low $high \
    $read $input $read_hold $input_hold]
  ::varde::result lead_$cell [expr {$lead >= $low && $lead <= $high}] [format "%.3f ns, window %.2f to %.2f ns" $lead $low $high]
}

# Check every tree pin's slew
puts $f ""
puts $f [format "%-6s %-10s %6s %10s %10s %10s  %s" clock kind pins "slew ns" "limit ns" "slack ns" "worst pin"]
foreach clock {clk pclk} {
  if {![info exists tree($clock)]} continue
  set clock_limit [expr {[dict exists $sdc_limit $clock] ? [dict get $sdc_limit $clock] : ""}]
  set worst {}
  set pins {}
  set counted 0
  set expected 0
  set over {}
  foreach net $tree($clock) {
    incr expected [llength [get_pins -of_objects $net]]
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count 100000 -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> name limit slew]} continue

      # Skip the ports, because their slew comes from the constraints' driving cell.
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      incr counted

      # Apply the constraints' clock-path limit here, never above Liberty's, because the timer leaves it out.
      if {$clock_limit ne "" && $clock_limit < $limit} { set limit $clock_limit }
      set slack [expr {$limit - $slew}]
      if {$slack < 0} { lappend over "$name [format %.3f/%.3f $slew $limit]" }

      # Classify each pin by cell
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_full_name $cell] in $macro_names} {
        set kind macro
      } elseif {[get_property $lib_cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set kind inverter
      } elseif {[string match *lgcp* [get_name $lib_cell]]} {
        set kind gate
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } else {
        set kind logic
      }
      dict incr pins $kind
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 2]} {
        dict set worst $kind [list $slew $limit $slack $name]
      }
    }
  }
  foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slew limit slack name
    puts $f [format "%-6s %-10s %6d %10.3f %10.3f %10.3f  %s" $clock $kind [dict get $pins $kind] $slew $limit $slack $name]
  }
  set source [expr {$clock_limit eq "" ? "Liberty's limits (the constraints set no clock-path limit)" : "the constraints' clock-path limit of $clock_limit ns or Liberty's, the tighter"}]
  ::varde::result slew_pins_$clock [expr {$counted == $expected && $counted > 0}] "$counted of $expected tree pins have a slew"
  ::varde::result slew_$clock [expr {![llength $over]}] \
    "[llength $over] of $counted pins over $source[expr {[llength $over] ? ": [lrange $over 0 4]" : ""}]"
}

# Write the verdict
puts $f ""
foreach item $::varde::results {
  lassign $item name ok detail
  puts $f [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
set failed [::varde::verdict "CLOCK MEASURE $corner"]
puts $f "CLOCK MEASURE $corner: [expr {$failed ? "FAIL" : "PASS"}]"
close $f
puts "clock measure: wrote $out"
if {$failed} { exit 1 }
