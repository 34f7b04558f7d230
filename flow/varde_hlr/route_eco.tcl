# Repair on the extracted layout

source $::env(VARDE_LIB)/varde.tcl

set block [ord::get_db_block]
set work $::env(OBJECTS_DIR)/route_eco
file mkdir $work

# Keep the routed database as the router left it
# Extraction drops the router's patches, so it runs in a session of its own on this copy.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Extract the routed wires at the sign-off corners
# Sign-off scales the kit's nominal capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. Repair against these, not the estimates, leaves nothing for extraction
# to take back.
set script [open $work/extract.tcl w]
puts $script [join [list \
  "read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb" \
  "cd $work" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
  "adjust_rc -cc_factor 1.12 -gndc_factor 1.12" \
  "write_spef $work/slow.spef" \
  "adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]" \
  "write_spef $work/fast.spef"] "\n"]
close $script
utl::info FLW 9130 "varde eco: extracting the routed wires"
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $work/extract.tcl >& $work/extract.log
foreach corner {slow fast} {
  if {![file exists $work/$corner.spef]} { error "varde eco: no $corner.spef, see $work/extract.log" }
  read_spef -corner $corner $work/$corner.spef
}
set_propagated_clock [all_clocks]
::varde::report_slack "routed, extracted"

# Note every cell and its nets before the repair
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} { lappend nets [[$pin getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair setup and hold on the extracted wires
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.04 -repair_tns 100

# Buffer the drivers of pins over their slew or load limit
# The resizer judges its own moves on estimated wires even with extracted ones read, and
# repair_design left route 5's four misses as they were: weak gates (a22oi_1, nor2_1)
# driving SRAM inputs at up to 0.68 ns. Each such net gets a strong buffer at its driver,
# and a net over the fanout limit hands its farthest loads to a buffer among them. The
# timer counts antenna diodes as fanout and sign-off does not, so they are left out.
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set nets {}
set wide {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
  if {![string match {*(VIOLATED)} $line] || ![regexp {^(\S+)} $line -> name]} continue
  if {[llength [get_pins -quiet $name]] == 0} continue
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  set list [expr {$section eq "fanout" ? "wide" : "nets"}]
  if {$net ni [set $list]} { lappend $list $net }
}
set index 0
foreach net $nets {
  set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter direction==output]] 0]
  set inst [$block findInst [get_full_name $driver]]
  lassign [$inst getLocation] x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [::varde::um $x] [::varde::um $y]] \
    -buffer_name varde_eco_drive_$index -net_name varde_eco_drive_net_$index
  incr index
}
foreach net $wide {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter direction==output] 0]
  set origin [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [$origin getLocation] dx dy
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter direction==input] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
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

# Find the new, resized and removed cells and the nets they touch
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  lappend changed $inst
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} { dict set touched [[$pin getNet] getName] 1 }
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net [lindex $record 2] { dict set touched $net 1 }
}

# Legalize only what the repair changed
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
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 9131 "varde eco: [llength $changed] cells new or changed, $removed removed, $rerouted nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

# Repair the antennas that the new wires made
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}
