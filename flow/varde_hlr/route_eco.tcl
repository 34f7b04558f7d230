# Repair on the extracted layout

source $::env(VARDE_LIB)/varde.tcl
source $::env(VARDE_FLOW)/sram_leads.tcl

# Set up the work folder
set block [ord::get_db_block]
set work $::env(OBJECTS_DIR)/route_eco
file mkdir $work

# Save the routed database
# Extraction drops the router's patches, so it runs in a session of its own on this copy.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Extract the routed wires at sign-off's corners
# Scale the kit's nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one,
# as sign-off does, so that the repair leaves nothing for extraction to take back. Each
# adjust_rc factor applies to the extracted values, not to the last adjustment.
proc ::varde::eco_extract {db work {check 0}} {
  set lines [list \
    "read_db $db" \
    "cd $work" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "adjust_rc -cc_factor 1.12 -gndc_factor 1.12" \
    "write_spef $work/slow.spef" \
    "adjust_rc -cc_factor 0.88 -gndc_factor 0.88" \
    "write_spef $work/fast.spef"]

  # Check the limits 2% heavier
  # Judge slew and load on wires 2% heavier than sign-off's slow corner, because the
  # timer's violator list leaves out a pin just over its limit (64.16 fF against 64),
  # which sign-off fails.
  if {$check} {
    lappend lines \
      "adjust_rc -cc_factor [expr {1.12 * 1.02}] -gndc_factor [expr {1.12 * 1.02}]" \
      "write_spef $work/check.spef" \
      "cd $::env(VARDE_ROOT)" \
      "set ::clock_tree_built 1" \
      "foreach lib {$::env(SLOW_LIB_FILES)} { read_liberty \$lib }" \
      "read_sdc $::env(VARDE_SDC)" \
      "read_spef $work/check.spef" \
      "set_propagated_clock \[all_clocks\]" \
      "with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }" \
      "set out \[open $work/violators.txt w\]" \
      "puts \$out \$text" \
      "close \$out"
  }
  set script [open $work/extract.tcl w]
  puts $script [join $lines "\n"]
  close $script
  file delete $work/slow.spef $work/fast.spef $work/check.spef $work/violators.txt
  utl::info FLW 9130 "varde eco: extracting the routed wires of [file tail $db]"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $work/extract.tcl >& $work/extract.log
  foreach corner {slow fast} {
    if {![file exists $work/$corner.spef]} { error "varde eco: no $corner.spef, see $work/extract.log" }
    read_spef -corner $corner $work/$corner.spef
  }
}

# Read the extracted wires
::varde::eco_extract $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $work
set_propagated_clock [all_clocks]
::varde::report_slack "routed, extracted"

# Record the cells before repair
# Keep each cell's master, place and nets, so that the changed cells can be legalized and
# their nets routed again, those of removed cells too.
# A cell whose nets changed pins counts as changed, because a pin swap of setup repair
# leaves master and place as they were, while each of its nets now ends on the other pin.
proc ::varde::eco_snapshot_inst {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend nets "[[$pin getMTerm] getName]:[[$pin getNet] getName]"
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
proc ::varde::eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [::varde::eco_snapshot_inst $inst]
  }
  return $snapshot
}
set before [::varde::eco_snapshot]

# Start incremental global routing
global_route -start_incremental

# Fix the SRAM clock leads
# Set the leads again on the extracted wires, because global routing estimates the
# leaves about 0.45 ns late and the SRAM chains about 25% fast. A lead over its macro's
# window gets a delay cell in front of the clock pin. One under it gets stronger chain
# buffers, or else its chain from an earlier buffer of the tree within 300 um.
set delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set lead_nets {}
set mean [::varde::leaf_mean max]

# Collect the tree buffers
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match varde_sram_* [$inst getName]]} {
      lappend tree $inst
    }
  }
}

# Fix leads outside the window
foreach macro [::varde::macros] {
  set name [$macro getName]
  set pin [$macro findITerm A_CLK]
  set lead [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  lassign [::varde::lead_window $name slow] lead_low lead_high
  set lead_aim [::varde::lead_aim $name]
  if {$lead >= $lead_low && $lead <= $lead_high} continue

  # Trace the chain back
  set first ""
  set net [$pin getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match varde_sram_clock_* [$driver getName]]} break
    set first $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$first eq ""} { error "varde eco: $name/A_CLK is not on an SRAM clock chain" }
  set source $driver

  if {$lead > $lead_high} {
    # Delay the clock pin
    set end [[$pin getNet] getName]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] "varde_sram_delay_[llength $lead_nets]"]
    set driver_inst [lindex [lmap other [[$pin getNet] getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    $cell setLocation {*}[$driver_inst getLocation]
    $cell setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "varde_sram_delay_net_[llength $lead_nets]"]
    $delayed setSigType CLOCK
    [$cell findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $delayed
    [$cell findITerm X] connect $delayed
    set best ""
    set best_error 1e9
    foreach master $delay_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set trial [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
      if {[get_property [get_pins $name/A_CLK] slew_max] > 0.12} continue
      if {abs($trial - $lead_aim) < $best_error} {
        set best $master
        set best_error [expr {abs($trial - $lead_aim)}]
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    set after [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
    lappend lead_nets $end [$delayed getName]
    utl::info FLW 9133 [format "varde eco: %s lead %.3f ns, %s in front of the clock pin, %.3f ns" $name $lead $best $after]
    continue
  }

  # Strengthen the chain buffers
  set net [$pin getNet]
  set chain {}
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match varde_sram_clock_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  foreach buffer $chain {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    foreach other [$buffer getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} { lappend lead_nets [[$other getNet] getName] }
    }
  }
  set lead_fast [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  utl::info FLW 9133 [format "varde eco: %s lead %.3f ns, %d chain buffers made sg13g2_buf_16, %.3f ns" \
    $name $lead [llength $chain] $lead_fast]
  if {$lead_fast >= $lead_low} continue
  set lead $lead_fast

  # Move the chain's source earlier
  set old [[$first findITerm A] getNet]
  set root [::varde::buffer_root $old]
  set start [get_property [get_pins [$source getName]/X] arrival_max_rise]
  lassign [$first getLocation] fx fy
  set best ""
  set best_cost 1e9
  foreach inst $tree {
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || $out eq $old || [llength [$out getITerms]] > 8} continue
    lassign [$inst getLocation] x y
    set distance [::varde::um [expr {abs($x - $fx) + abs($y - $fy)}]]
    if {$distance > 300} continue
    if {[::varde::buffer_root $out] ne $root} continue
    set gain [expr {$start - [get_property [get_pins [$inst getName]/X] arrival_max_rise]}]
    if {$gain < 0.02} continue
    set cost [expr {abs($gain - ($lead_aim - $lead)) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::warn FLW 9134 [format "varde eco: %s lead %.3f ns, and no earlier tree buffer within 300 um" $name $lead]
    continue
  }
  set new [[$best findITerm X] getNet]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $new
  set after [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  lappend lead_nets [$old getName] [$new getName]
  utl::info FLW 9133 [format "varde eco: %s lead %.3f ns, chain taken from %s, %.3f ns before its new wire" \
    $name $lead [$best getName] $after]
}

# Repair setup and hold
# Leave the delay chains of setup repair in place here, because taking them out of the
# routed design crashed the detailed router's pin access (route 22). The tree stage has
# taken out those of the earlier repairs.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.04 -repair_tns 100

# Buffer the pins over a limit
# Put a strong buffer at the pin of each driver over its slew or load limit, and hand the
# farthest loads of a net over the fanout limit to a buffer among them, because
# repair_design judges its moves on estimated wires even with extracted ones read and
# leaves such misses. The pin, not the driver's origin, places the buffer, since an
# SRAM's origin is a far corner. Antenna diodes are left out of the fanout, which
# sign-off does not count.
proc ::varde::eco_violators {{text ""}} {
  if {$text eq ""} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  }
  set found {nets {} wide {}}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {![string match {*(VIOLATED)} $line] || ![regexp {^(\S+)} $line -> name]} continue
    if {[llength [get_pins -quiet $name]] == 0} continue
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    set list [expr {$section eq "fanout" ? "wide" : "nets"}]
    if {$net ni [dict get $found $list]} { dict lappend found $list $net }
  }
  return $found
}

# List the violating nets
set found [::varde::eco_violators]
set nets [dict get $found nets]
set wide [dict get $found wide]

# Insert buffers at driver pins
proc ::varde::eco_buffer_drivers {nets prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach net $nets {
    # Take an input port's pin where no cell drives the net
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter direction==output]
    if {[llength $drivers]} {
      set box [[sta::sta_to_db_pin [lindex $drivers 0]] getBBox]
    } else {
      set port [lindex [get_ports -quiet -of_objects [get_nets $net]] 0]
      if {$port eq ""} { error "varde eco: $net over a limit has no driver" }
      set box [[lindex [[[$block findBTerm [get_full_name $port]] getBPins]] 0] getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [::varde::um $x] [::varde::um $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  return $index
}

# Buffer the overloaded drivers
set index [::varde::eco_buffer_drivers $nets varde_eco_drive]

# Split the nets over fanout
foreach net $wide {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter direction==output] 0]
  set origin [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$origin getLocation] dx dy
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter direction==input] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$inst getLocation] x y
    lappend loads [list [get_full_name $pin] $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  if {[llength $loads] <= 8} {
    set wide [lsearch -all -inline -not -exact $wide $net]
    continue
  }
  set far [lrange [lsort -integer -index 3 $loads] 7 end]
  set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  insert_buffer -net $net -load_pins [lmap load $far {lindex $load 0}] -buffer_cell sg13g2_buf_4 \
    -location [list [::varde::um $cx] [::varde::um $cy]] -buffer_name varde_eco_drive_$index -net_name varde_eco_drive_net_$index
  incr index
}
utl::info FLW 9132 "varde eco: [llength $nets] nets over a slew or load limit buffered at their driver, [llength $wide] over the fanout limit split"

# Keep the input gate diodes
# Move a diode that no gate is near to the new gate, or add one, within the 50 um that the
# input diode check allows. Hold repair after global routing can put a buffer between a
# port and its first gate, and the diode placed before routing then sits at the old gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [::varde::to_dbu 50]
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $diode_master} {
      lappend diodes $inst
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend gates $inst
    }
  }
  set near {}
  set lonely {}
  foreach gate $gates {
    set box [$gate getBBox]
    set found 0
    foreach diode $diodes {
      set other [$diode getBBox]
      set distance [expr {(abs([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax])
                           + abs([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax])) / 2}]
      if {$distance <= $reach} {
        dict set near $diode 1
        set found 1
      }
    }
    if {!$found} { lappend lonely $gate }
  }
  foreach gate $lonely {
    set box [$gate getBBox]
    set spare ""
    foreach diode $diodes {
      if {![dict exists $near $diode]} { set spare $diode; break }
    }
    if {$spare eq ""} {
      set spare [odb::dbInst_create $block $diode_master "varde_eco_diode_$added"]
      [$spare findITerm A] connect $net
      incr added
    } else {
      incr moved
    }
    dict set near $spare 1
    $spare setOrient [$gate getOrient]
    $spare setLocation [$box xMax] [$box yMin]
    $spare setPlacementStatus PLACED
  }
}
utl::info FLW 9135 "varde eco: $moved input diodes moved beside a new first gate, $added added"

# Legalize and route the changed cells
# Lock every unchanged cell around detailed placement, so that only new and resized cells
# move, then route again each net of a changed, moved or removed cell and each named net.
proc ::varde::eco_commit {before extra_nets what} {
  set block [ord::get_db_block]
  set touched {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location nets
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
          && $nets eq [lindex [::varde::eco_snapshot_inst $inst] 2]} continue
    }
    lappend changed $inst
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} { dict set touched [[$pin getNet] getName] 1 }
    }
  }
  foreach net $extra_nets { dict set touched $net 1 }
  set removed 0
  dict for {name record} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach entry [lindex $record 2] { dict set touched [regsub {^[^:]*:} $entry ""] 1 }
  }

  # Legalize the changed cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  # Route the touched nets again
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  utl::info FLW 9131 "varde eco: $what, [llength $changed] cells new or changed, $removed removed, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  # Repair the new antennas
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$::all_args
  }
}
::varde::eco_commit $before $lead_nets "first pass"

# Check and repair again on the routed wires
# Extract again after each pass, because routing the touched nets moves their neighbours
# too: route 25's pass left setup at +0.069 ns before routing and -0.071 ns after it, on a
# path that the pass had not touched. Each round buffers the new slew or load violators at
# their driver's pin (judged 2% heavier, as above) and repairs setup and hold where they
# fall under their floors, with the first pass's margins. The fourth extraction only checks.
set setup_floor 0.02
set hold_floor 0.005
set rounds 3
for {set round 1} {$round <= $rounds + 1} {incr round} {
  orfs_write_db $work/eco_round_$round.odb
  ::varde::eco_extract $work/eco_round_$round.odb $work 1
  if {![file exists $work/violators.txt]} { error "varde eco: no violators.txt, see $work/extract.log" }
  set report [open $work/violators.txt]
  set nets [dict get [::varde::eco_violators "[read $report]\n"] nets]
  close $report
  ::varde::report_slack "routed, ECO round $round"
  set setup [tcl::mathfunc::min [sta::worst_slack -max -scene slow] [sta::worst_slack -max -scene fast]]
  set hold [tcl::mathfunc::min [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  utl::info FLW 9136 [format "varde eco: round %d, %d nets over a slew or load limit, setup WNS %.3f ns, hold WNS %.3f ns" \
    $round [llength $nets] $setup $hold]
  if {[llength $nets] == 0 && $setup >= $setup_floor && $hold >= $hold_floor} break
  if {$round > $rounds} {
    utl::warn FLW 9138 "varde eco: still over a limit or under a slack floor after $rounds rounds"
    break
  }

  # Buffer the violators and repair
  set before [::varde::eco_snapshot]
  global_route -start_incremental
  set count [::varde::eco_buffer_drivers $nets varde_eco_round${round}_drive]
  if {$setup < $setup_floor} { repair_timing -setup -setup_margin 0.05 -repair_tns 100 }
  if {$setup < $setup_floor || $hold < $hold_floor} { repair_timing -hold -hold_margin 0.04 -repair_tns 100 }
  utl::info FLW 9137 "varde eco: round $round, $count drivers buffered"
  ::varde::eco_commit $before {} "round $round"
}
