# Core size from the synthesized area

source $::env(VARDE_LIB)/varde.tcl

proc ::varde::size_core {} {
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

  # Size for the cells at placement: ABC buffers go, scan twins and placement buffers come
  set place [env VARDE_PLACE_ALLOWANCE 0.05]
  set tree [env VARDE_TREE_ALLOWANCE 0.18]
  set util [env VARDE_UTILIZATION 0.52]
  set aspect [env VARDE_ASPECT 2.0]
  set cells [expr {($std - $buffers + $scan) * (1.0 + $place)}]
  set core [expr {($cells + $macros) / $util}]

  # Snap to the site and row grid, 2:1
  set site_w 0.48
  set row_h 3.78
  set width [expr {sqrt($core * $aspect)}]
  set override [env VARDE_CORE_WIDTH 0]
  if {$override > 0} {
    set width $override
  }
  set width [expr {ceil($width / $site_w) * $site_w}]
  set height [expr {ceil($width / $aspect / $row_h) * $row_h}]
  set margin [env VARDE_DIE_MARGIN 25]
  set mx [expr {ceil($margin / $site_w) * $site_w}]
  set my [expr {ceil($margin / $row_h) * $row_h}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $mx $my [expr {$mx + $width}] [expr {$my + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $mx + $width}] [expr {2 * $my + $height}]]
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
      [format "utilization at placement   %.1f%%" $start] \
      [format "after tree and repair      %.1f%% (cells +%.0f%%)" $later [expr {100 * $tree}]] \
      "CORE_AREA                  $::env(CORE_AREA)" \
      "DIE_AREA                   $::env(DIE_AREA)"] {
    puts $report $line
    puts "floorplan: $line"
  }
  close $report
}

::varde::size_core
