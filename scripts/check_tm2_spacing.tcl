# TopMetal2 wide-line spacing check

# Read the database
set db_file $::env(VARDE_CHECK_DB)
set plant [expr {[info exists ::env(VARDE_CHECK_PLANT)] && $::env(VARDE_CHECK_PLANT) == 1}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the values from rule TM2.bR of the kit's design manual.
set min_space 5.0
set wide_width 5.0
set min_run 50.0

# Collect the TopMetal2 rectangles
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend shapes [list [$net getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend shapes [list [$bterm getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# Plant a pair that breaks the rule, to show that the check fires
if {$plant} {
  set x [expr {[[$block getCoreArea] xMin] / double($dbu) + 10.0}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 10.0}]
  lappend shapes [list planted_a $x $y [expr {$x + 60.0}] [expr {$y + 6.0}]]
  lappend shapes [list planted_b $x [expr {$y + 10.0}] [expr {$x + 60.0}] [expr {$y + 16.0}]]
}

# Require a TopMetal2 grid
puts "tm2 spacing: [llength $shapes] TopMetal2 rectangles in $db_file"
if {[llength $shapes] == 0} {
  puts "tm2 spacing: FAIL, no TopMetal2 shape found, so the grid has no top layer"
  exit 1
}

# Compare every pair of shapes
proc width_of {shape} {
  lassign $shape name x1 y1 x2 y2
  return [expr {min($x2 - $x1, $y2 - $y1)}]
}

set failures 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  set first [lindex $shapes $i]
  lassign $first name_a ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [lindex $shapes $j]
    lassign $second name_b bx1 by1 bx2 by2
    if {max([width_of $first], [width_of $second]) <= $wide_width} {
      continue
    }
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set close 0
    if {$run_x > $min_run && $gap_y > 0 && $gap_y < $min_space} {
      set close 1
      set gap $gap_y
      set run $run_x
    }
    if {$run_y > $min_run && $gap_x > 0 && $gap_x < $min_space} {
      set close 1
      set gap $gap_x
      set run $run_y
    }
    if {$close} {
      incr failures
      if {$failures <= 20} {
        puts [format "tm2 spacing: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f): %.2f um apart over %.1f um" \
          $name_a $ax1 $ay1 $ax2 $ay2 $name_b $bx1 $by1 $bx2 $by2 $gap $run]
      }
    }
  }
}

# Report the verdict
if {$failures > 0} {
  puts "tm2 spacing: FAIL, $failures pairs closer than $min_space um over more than $min_run um"
  exit 1
}
puts "tm2 spacing: PASS, no pair of TopMetal2 lines wider than $wide_width um closer than $min_space um over more than $min_run um"
exit 0
