# Macro placement

source $::env(VARDE_LIB)/varde.tcl

# Place three west-aligned macro rows
proc ::varde::place_macros {} {
  lassign [core_um] clx cly cux cuy
  set gap [env VARDE_MACRO_GAP 20]
  set split [env VARDE_BAND_SPLIT 0.5]
  set min_band [env VARDE_MIN_BAND 40]
  set site_w 0.48
  set row_h 3.78

  # Find the row heights
  set heights {}
  foreach {row facing wrappers} $::varde::rows {
    set h 0
    foreach w $wrappers {
      set h [expr {max($h, [um [[[find_macro $w] getMaster] getHeight]])}]
    }
    dict set heights $row $h
  }

  # Split the free height between the bands
  set free [expr {($cuy - $cly) - [tcl::mathop::+ {*}[dict values $heights]]}]
  if {$free < 2 * $min_band} {
    error "varde floorplan: [format %.1f $free] um left for the two logic bands"
  }
  set mid_y [expr {$cly + [dict get $heights south] + $split * $free}]
  set mid_y [expr {$cly + round(($mid_y - $cly) / $row_h) * $row_h}]
  set y [dict create south $cly middle $mid_y north [expr {$cuy - [dict get $heights north]}]]

  # Place the rows west to east
  set placed {}
  foreach {row facing wrappers} $::varde::rows {
    set x $clx
    foreach w $wrappers {
      set inst [find_macro $w]
      set master [$inst getMaster]
      set orient [orient_facing $master $facing]
      set width [um [$master getWidth]]
      set px [expr {$clx + ceil(($x - $clx) / $site_w) * $site_w}]
      if {$px + $width > $cux + 1e-6} {
        error "varde floorplan: the $row row does not fit at [$inst getName]"
      }
      place_macro -macro_name [$inst getName] -location [list $px [dict get $y $row]] -orientation $orient
      $inst setPlacementStatus FIRM
      lappend placed [$inst getName]
      set x [expr {$px + $width + $gap}]
      lassign [rect_um [$inst getBBox]] a b c d
      puts [format "floorplan: %-6s row %-30s %-3s (%.2f, %.2f) (%.2f, %.2f), pins face %s" \
        $row [$inst getName] $orient $a $b $c $d [pins_facing $inst]]
    }
    puts [format "floorplan: %-6s row ends at %.2f, %.2f um free to the east" $row [expr {$x - $gap}] [expr {$cux - $x + $gap}]]
  }

  # Check every macro is placed
  foreach inst [macros] {
    if {[$inst getName] ni $placed} {
      error "varde floorplan: macro [$inst getName] is in no row"
    }
  }

  # Report the band heights
  set b [bands]
  puts [format "floorplan: band A %.2f um, band B %.2f um high" \
    [expr {[lindex [dict get $b band_a] 1] - [lindex [dict get $b band_a] 0]}] \
    [expr {[lindex [dict get $b band_b] 1] - [lindex [dict get $b band_b] 0]}]]
}

::varde::place_macros
