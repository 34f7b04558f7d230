# Placed timing

source [file join [file dirname [info script]] .. flow lib session.tcl]

# Load the placed database
::varde::open_db [::varde::env VARDE_DB]
estimate_parasitics -placement

# Write to place_timing.tmp, which the Makefile renames to place_timing.txt.
set out [file join [::varde::env VARDE_REPORTS] place_timing.tmp]
source [file join [::varde::env VARDE_ROOT] constraints varde_hlr_grade.sdc]
set period $hlr_grade_period
set target [expr {-0.05 * $period}]

# Find the worst slacks
proc slack_of {scene kind} {
  set paths [find_timing_paths -path_delay $kind -scenes [get_scenes $scene] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set wns_slow [slack_of slow max]
set wns_fast [slack_of fast max]
set whs_fast [slack_of fast min]
set whs_slow [slack_of slow min]

# Write the summary
set f [open $out w]
puts $f "== summary (placement parasitics, func SDC)"
puts $f "database           [::varde::env VARDE_DB]"
puts $f "instances          [llength [[ord::get_db_block] getInsts]]"
puts $f [format "setup WNS slow     %.3f ns (target >= %.3f ns, 5%% of %.2f)" $wns_slow $target $period]
puts $f [format "setup WNS fast     %.3f ns" $wns_fast]
puts $f [format "hold  WNS fast     %.3f ns (before the tree: no hold repair yet)" $whs_fast]
puts $f [format "hold  WNS slow     %.3f ns" $whs_slow]
puts $f "verdict            [expr {$wns_slow >= $target ? "MET" : "MISSED"}] (slow-corner setup against -5% of the period)"
puts $f "== end summary"
close $f

# Measure path arrival and levels
proc path_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc path_levels {path} {
  set levels 0
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} continue
    incr levels
  }
  return $levels
}

# List the worst paths
set f [open $out a]
puts $f "\n== worst setup paths at the slow corner (one per endpoint)"
puts $f [format "%9s %8s %6s  %s" slack arrival levels "startpoint -> endpoint"]
foreach p [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 40 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  puts $f [format "%9.3f %8.3f %6d  %s -> %s" [get_property $p slack] [path_arrival $p] [path_levels $p] \
    [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
}

# List each unit's worst path
puts $f "\n== worst setup path of each unit (endpoint) within 1 ns of failing, slow corner"
puts $f [format "%-14s %9s %8s %6s  %s" unit slack arrival levels "startpoint -> endpoint"]
set shown {}
foreach p [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 20000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max 1.0] {
  set end [get_full_name [get_property $p endpoint]]
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $end -> u] ? $u : "top"}]
  if {$unit in $shown} continue
  lappend shown $unit
  puts $f [format "%-14s %9.3f %8.3f %6d  %s -> %s" $unit [get_property $p slack] [path_arrival $p] \
    [path_levels $p] [get_full_name [get_property $p startpoint]] $end]
}
close $f

# Sum the violations by unit
set units {}
foreach p [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 100000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
  set end [get_full_name [get_property $p endpoint]]
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $end -> u] ? $u : "top"}]
  set slack [get_property $p slack]
  if {![dict exists $units $unit]} { dict set units $unit [list 0 0.0 $slack] }
  lassign [dict get $units $unit] n tns worst
  dict set units $unit [list [incr n] [expr {$tns + $slack}] [expr {min($worst, $slack)}]]
}
set f [open $out a]
puts $f "\n== setup violations by unit of the endpoint, slow corner"
puts $f [format "%-16s %9s %12s %10s" unit endpoints "tns (ns)" "wns (ns)"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] n tns worst
  puts $f [format "%-16s %9d %12.2f %10.3f" $unit $n $tns $worst]
}
close $f

# Append the OpenSTA reports
puts "writing $out"
report_tns -digits 3 >> $out
report_worst_slack -max -digits 3 >> $out
report_worst_slack -min -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_checks -path_delay max -scenes [get_scenes slow] -format end -group_path_count 40 >> $out
report_checks -path_delay max -scenes [get_scenes slow] -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew capacitance fanout} -digits 3 >> $out
