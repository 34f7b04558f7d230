# Antenna diode ECO

source $::env(VARDE_LIB)/varde.tcl

set gates_file [::varde::env VARDE_ECO_GATES]
set work [::varde::env VARDE_ECO_WORK]
set out [::varde::env VARDE_ECO_OUT]
file mkdir $work

read_db [::varde::env VARDE_DB]
set block [ord::get_db_block]

# Read the flagged gate shapes
set points {}
set f [open $gates_file]
while {[gets $f line] >= 0} {
  if {[llength $line] != 4} { error "antenna eco: unreadable line '$line' in $gates_file" }
  lappend points $line
}
close $f
utl::info FLW 9140 "antenna eco: [llength $points] gate shapes flagged by the strict antenna reading"
if {[llength $points] == 0} {
  write_db $out
  utl::info FLW 9141 "antenna eco: nothing to repair, $out written unchanged"
  exit
}

# Find the cell under each shape
# A gate shape lies inside its cell. Every signal input of that cell gets a diode, since the
# layout does not tell which of its pins the shape belongs to, and a diode on a net that
# needs none costs only its capacitance.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
set flagged {}
foreach point $points {
  lassign $point x y ratio rule
  set px [::varde::to_dbu $x]
  set py [::varde::to_dbu $y]
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    if {[[$inst getMaster] getType] in $physical} continue
    set found $inst
    break
  }
  if {$found eq ""} { error "antenna eco: no standard cell under the gate shape at ($x, $y) um" }
  if {[[$found getMaster] isBlock]} { error "antenna eco: the gate shape at ($x, $y) um lies in macro [$found getName]" }
  utl::info FLW 9142 [format "antenna eco: gate shape at (%.1f, %.1f) um, ratio %.1f (%s), in %s (%s)" \
    $x $y $ratio $rule [$found getName] [[$found getMaster] getName]]
  if {$found ni $flagged} { lappend flagged $found }
}

# List the nets to protect
set nets {}
foreach inst $flagged {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact -index 0 $nets $net] >= 0} continue
    lappend nets [list $net $pin]
  }
}

# Collect the fillers by row
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y row} $fillers { dict set fillers $y [lsort -integer -index 0 $row] }

# Find the nearest run of fillers that a diode fits
proc ::varde::filler_run {fillers width gx gy reach} {
  set best ""
  set best_distance $reach
  dict for {y row} $fillers {
    if {abs($y - $gy) > $reach} continue
    for {set i 0} {$i < [llength $row]} {incr i} {
      lassign [lindex $row $i] x0 w0 first
      set distance [expr {abs($x0 - $gx) + abs($y - $gy)}]
      if {$distance >= $best_distance} continue
      set run [list $first]
      set end [expr {$x0 + $w0}]
      for {set j [expr {$i + 1}]} {$end - $x0 < $width && $j < [llength $row]} {incr j} {
        lassign [lindex $row $j] xj wj next
        if {$xj != $end} break
        lappend run $next
        set end [expr {$xj + $wj}]
      }
      if {$end - $x0 < $width} continue
      set best [list $x0 $y $end $run]
      set best_distance $distance
    }
  }
  return $best
}

# Start incremental global routing
source $::env(VARDE_FLOW)/fastroute.tcl
global_route -start_incremental

# Put a diode in place of the fillers
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
set width [$diode_master getWidth]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set index 0
foreach entry $nets {
  lassign $entry net pin
  set box [$pin getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]
  set run [::varde::filler_run $fillers $width $gx $gy [::varde::to_dbu 50]]
  if {$run eq ""} { error "antenna eco: no gap for a diode within 50 um of [[$pin getInst] getName]/[[$pin getMTerm] getName]" }
  lassign $run x y end cells
  set orient [[lindex $cells 0] getOrient]
  foreach cell $cells { odb::dbInst_destroy $cell }
  set kept {}
  foreach filler [dict get $fillers $y] {
    if {[lindex $filler 2] ni $cells} { lappend kept $filler }
  }
  dict set fillers $y $kept

  set diode [odb::dbInst_create $block $diode_master varde_antenna_eco_$index]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  [$diode findITerm VDD] connect $vdd
  [$diode findITerm VSS] connect $vss

  # Fill the rest of the gap
  set filled 0
  for {set fx [expr {$x + $width}]} {$fx < $end} {incr fx [$fill_master getWidth]} {
    set fill [odb::dbInst_create $block $fill_master varde_antenna_eco_fill_${index}_$filled]
    $fill setOrient $orient
    $fill setLocation $fx $y
    $fill setPlacementStatus PLACED
    incr filled
  }
  utl::info FLW 9143 [format "antenna eco: diode %s on net %s of %s/%s at (%.2f, %.2f) um, %.1f um away, %d fillers replaced" \
    [$diode getName] [$net getName] [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [::varde::um $x] [::varde::um $y] [::varde::um [expr {abs($x - $gx) + abs($y - $gy)}]] [llength $cells]]

  # Take the net's wires away
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr index
}
check_placement -verbose

# Route the nets again
global_route -end_incremental
set drc_report $work/antenna_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Check the routing
set violations 0
if {[file exists $drc_report]} {
  set f [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
}
set antennas [check_antennas]
utl::info FLW 9144 "antenna eco: $index diodes, $index nets routed again, $violations routing violations, $antennas nets over the router's antenna rule"
if {$violations > 0} { error "antenna eco: $violations routing violations, see $drc_report" }
foreach entry $nets {
  set net [lindex $entry 0]
  if {[$net getWire] eq "NULL"} { error "antenna eco: net [$net getName] has no wires after routing" }
}

write_db $out
utl::info FLW 9145 "antenna eco: wrote $out"
