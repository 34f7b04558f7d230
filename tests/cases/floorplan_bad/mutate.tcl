# Break a placed database three ways
source [file join $::env(VARDE_ROOT) flow lib varde.tcl]
read_db $::env(VARDE_DB)
set block [ord::get_db_block]

# Turn an equivalence bank so that its pins face the south edge
set eq0 [::varde::find_macro u_eq0]
$eq0 setPlacementStatus PLACED
$eq0 setOrient R0
$eq0 setPlacementStatus FIRM

# Move a scan input to the north edge
set bterm [$block findBTerm "scan_in\[0\]"]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set die [$block getDieArea]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $h}] [expr {$x + $w}] [$die yMax]
}

# Cut chain 3 after its first flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach it [$net getITerms] {
  if {[[$it getMTerm] getName] eq "SCD"} {
    set q [[[$it getInst] findITerm Q] getNet]
    foreach sink [$q getITerms] {
      if {[[$sink getMTerm] getName] eq "SCD"} { $sink disconnect; break }
    }
    break
  }
}

file mkdir [file dirname $::env(VARDE_OUT)]
write_db $::env(VARDE_OUT)
puts "mutated: u_eq0 turned R0, scan_in\[0\] moved north, chain 3 cut"
