# Core size from the synthesized area

source $::env(VARDE_LIB)/varde.tcl

proc ::varde::size_core {} {
  # Sum the cell areas by kind
  set db [ord::get_db]
  set std 0.0
  set buffers 0.0
  set macros 0.0
  set scan 0.0
  set n_std 0
  set n_buffers 0
  set n_flops 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
      continue
    }
    set name [$master getName]
    incr n_std
    set std [expr {$std + $area}]
    if {[string match {sg13g2_buf_*} $name]} {
      set buffers [expr {$buffers + $area}]
      incr n_buffers
    }
    if {[dict exists $::varde::scan_twin $name]} {
      set twin [$db findMaster [dict get $::varde::scan_twin $name]]
      set scan [expr {$scan + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
      incr n_flops
    }
  }

  # Estimate the cells at placement
  set place [env VARDE_PLACE_ALLOWANCE 0.05]
  set tree [env VARDE_TREE_ALLOWANCE 0.18]
  set util [env VARDE_UTILIZATION 0.52]
  set cells [expr {($std - $buffers + $scan) * (1.0 + $place)}]

  # Set the frozen outline
  # The core and die were fixed at RTL freeze from this same derivation, and the estimate
  # must still land near the utilization that they were sized for.
  set site_w 0.48
  set row_h 3.78
  set width [env VARDE_CORE_WIDTH]
  set height [env VARDE_CORE_HEIGHT]
  set die_w [env VARDE_DIE_WIDTH]
  set die_h [env VARDE_DIE_HEIGHT]
  set mx [expr {($die_w - $width) / 2}]
  set my [expr {($die_h - $height) / 2}]

  # Keep the outline on grid
  foreach {value grid what} [list $width $site_w "core width" $height $row_h "core height" \
      $mx $site_w "west margin" $my $row_h "south margin"] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      error "floorplan: $what $value um is off the $grid um grid"
    }
  }

  # Set the core and die areas
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $mx $my [expr {$mx + $width}] [expr {$my + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_w $die_h]
  if {[info exists ::env(CORE_UTILIZATION)]} {
    unset ::env(CORE_UTILIZATION)
  }

  # Report the derivation
  set start [expr {100 * ($cells + $macros) / ($width * $height)}]
  set later [expr {100 * ($cells * (1.0 + $tree) + $macros) / ($width * $height)}]
  set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
  foreach line [list \
      [format "synthesized cells          %d, %.0f um2" $n_std $std] \
      [format "ABC buffers, removed       %d, %.0f um2" $n_buffers $buffers] \
      [format "scan twins of flops        %d, +%.0f um2" $n_flops $scan] \
      [format "placement allowance        %.0f%%" [expr {100 * $place}]] \
      [format "cells at placement         %.0f um2" $cells] \
      [format "macros                     %.0f um2" $macros] \
      [format "core                       %.2f x %.2f um, %.3f mm2" $width $height [expr {$width * $height / 1e6}]] \
      [format "die                        %.2f x %.2f um, %.3f mm2, %.4f:1" $die_w $die_h [expr {$die_w * $die_h / 1e6}] [expr {$die_w / $die_h}]] \
      [format "utilization at placement   %.1f%%" $start] \
      [format "after tree and repair      %.1f%% (cells +%.0f%%)" $later [expr {100 * $tree}]] \
      "CORE_AREA                  $::env(CORE_AREA)" \
      "DIE_AREA                   $::env(DIE_AREA)"] {
    puts $report $line
    puts "floorplan: $line"
  }
  close $report

  # Stop if the estimate drifts
  if {abs($start / 100.0 - $util) > 0.02} {
    error [format "floorplan: the cells fill %.1f%% of the frozen core, against %.0f%% +- 2" $start [expr {100 * $util}]]
  }
}

::varde::size_core
