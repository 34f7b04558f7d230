# Clock leaves of clk by branch

source [file join [file dirname [info script]] .. flow lib session.tcl]

set db [::varde::env VARDE_DB]
set spef [::varde::env VARDE_SPEF]
set sdc [::varde::env VARDE_SDC constraints/varde_hlr_func.sdc]
set platform [file join [::varde::env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]

# Load the slow corner
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [::varde::kit_var VARDE_MACRO_SLOW_LIBS]] {
  read_liberty $lib
}
read_db $db
read_spef $spef

# Read the post-tree constraints
set ::clock_tree_built 1
cd [::varde::env VARDE_ROOT]
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Trace a clock pin to the port
# Name the branch after the clock gate nearest the register, or the register tree when there is none.
proc trace {iterm} {
  set depth 0
  set branch "register tree"
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    incr depth
    if {[string match *slgcp* [[$inst getMaster] getName]] && $branch eq "register tree"} {
      set branch [$inst getName]
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return [list $depth $branch]
}

# Collect the clk register leaves
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *slgcp* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set name "[$inst getName]/CLK"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "clock leaves: no timing pin for $name"
    exit 1
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e10} continue
  lassign [trace [$inst findITerm CLK]] depth branch
  lassign [$inst getLocation] x y
  lappend leaves [list $name $arrival $depth $branch [::varde::um $x] [::varde::um $y]]
}
if {[llength $leaves] == 0} {
  puts "clock leaves: no clk register found"
  exit 1
}

# Report each branch
set branches {}
foreach leaf $leaves {
  dict lappend branches [lindex $leaf 3] $leaf
}
puts [format "%-44s %6s %7s %7s %7s %6s" branch leaves "min ns" "mean ns" "max ns" levels]
dict for {branch list} $branches {
  set arrivals [lmap leaf $list { lindex $leaf 1 }]
  set depths [lmap leaf $list { lindex $leaf 2 }]
  puts [format "%-44s %6d %7.3f %7.3f %7.3f %3d-%-3d" $branch [llength $list] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $list]}] \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

# List the earliest and latest
set sorted [lsort -real -index 1 $leaves]
foreach {title list} [list earliest [lrange $sorted 0 4] latest [lreverse [lrange $sorted end-4 end]]] {
  puts "$title:"
  foreach leaf $list {
    lassign $leaf name arrival depth branch x y
    puts [format "  %-48s %6.3f ns  %2d cells  at (%7.1f, %7.1f) um  %s" $name $arrival $depth $x $y $branch]
  }
}
