# Flow checks on a database

source [file join [file dirname [info script]] varde.tcl]

namespace eval ::varde {
  variable results {}
}

# Record a check result
proc ::varde::result {name ok detail} {
  variable results
  lappend results [list $name $ok $detail]
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Print the verdict
proc ::varde::verdict {title} {
  variable results
  set failed [llength [lsearch -all -index 1 $results 0]]
  set passed [expr {[llength $results] - $failed}]
  puts "$title: [expr {$failed ? "FAIL" : "PASS"}] ($passed passed, $failed failed)"
  return $failed
}

# Collect the SDC read warnings
proc ::varde::read_sdc_warnings {sdc} {
  cd [env VARDE_ROOT]
  sta::redirect_string_begin
  set err [catch {read_sdc $sdc} msg]
  set text [sta::redirect_string_end]
  if {$err} { append text "\nERROR $msg" }
  return [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR|not found}]
}

# Collect the check_setup lines
proc ::varde::check_setup_lines {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  return [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
}

# Check the macro placement
proc ::varde::macro_problems {} {
  set problems {}
  set core [[block] getCoreArea]
  set grid [expr {round(0.005 * [dbu])}]
  set macros [macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} { lappend problems "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend problems "$name is turned [$inst getOrient]" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $problems
}

# Check the supply pins
proc ::varde::supply_problems {} {
  set problems {}
  set open 0
  foreach inst [[block] getInsts] {
    foreach it [$inst getITerms] {
      set type [[$it getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$it getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} { lappend problems "[$inst getName]/[[$it getMTerm] getName] not on $want" }
      }
    }
  }
  if {$open > 10} { lappend problems "... $open supply pins off their net in all" }
  foreach inst [macros] {
    foreach it [$inst getITerms] {
      set type [[$it getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$it getNet]
      if {$net eq "NULL"} continue
      set hit 0
      set pins [lmap g [$it getGeometries] {lindex $g end}]
      foreach sw [$net getSWires] {
        foreach sbox [$sw getWires] {
          if {![$sbox isVia]} continue
          foreach p $pins {
            if {[$sbox xMin] < [$p xMax] && [$p xMin] < [$sbox xMax] && [$sbox yMin] < [$p yMax] && [$p yMin] < [$sbox yMax]} {
              incr hit
              break
            }
          }
        }
      }
      if {$hit == 0} { lappend problems "[$inst getName]/[[$it getMTerm] getName] has no via of [$net getName]" }
    }
  }
  return $problems
}
