# Hand-off views of the routed block

source [file join [file dirname [info script]] .. flow lib session.tcl]

set view [::varde::env VARDE_VIEW]
set out [::varde::env VARDE_VIEWS_OUT]
set root [::varde::env VARDE_ROOT]
set platform [file join [::varde::env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set work [file join $out work]
file mkdir $work

proc need {path what} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $what: $path is missing or empty"
    exit 1
  }
}

proc corner_of {} {
  set corner [::varde::env VARDE_CORNER]
  if {$corner ni {slow fast typ}} { error "views: corner $corner is not slow, fast or typ" }
  return $corner
}

# Worst clock to output of a Liberty model at a load, by the clock named in related_pin
proc clock_to_output {path load} {
  set f [open $path]
  set text [read $f]
  close $f
  set worst {}
  set pin ""
  set related ""
  set type ""
  set table 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      continue
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} { set table 1 }
    if {!$table || $type ne "rising_edge"} continue
    regexp {index_1\("([^"]+)"\)} $line -> index
    if {![regexp {values\("([^"]+)"\)} $line -> values]} continue
    set table 0

    # Interpolate between the two load points around the load, or extend the nearest two
    set index [lmap value [split $index ,] { string trim $value }]
    set values [lmap value [split $values ,] { string trim $value }]
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 2} {incr i} {
      if {$load <= [lindex $index [expr {$i + 1}]]} {
        set at $i
        break
      }
    }
    lassign [lrange $index $at [expr {$at + 1}]] x0 x1
    lassign [lrange $values $at [expr {$at + 1}]] y0 y1
    set delay [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    if {![dict exists $worst $related] || $delay > [lindex [dict get $worst $related] 0]} {
      dict set worst $related [list $delay $pin]
    }
  }
  return $worst
}

switch $view {
  extract {
    # Extract in a session that reads only the database
    # The extractor leaves a file in the working folder, and the database is never written back.
    set corner [corner_of]
    set db [::varde::env VARDE_DB]
    need $db database
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    set rules $platform/rcx_patterns.rules
    need $rules "extraction rules"
    puts "views: extracting $db, $corner corner, capacitance x $scale"
    read_db $db
    file mkdir $work/extract_$corner
    cd $work/extract_$corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef $out/varde_hlr_$corner.spef
    write_spef $spef
    puts "views: wrote $spef"
  }

  sdc {
    # Resolve the mode's constraints on the routed database at the flow's corners
    set mode [::varde::env VARDE_MODE]
    if {$mode ni {func shift}} { error "views: mode $mode is not func or shift" }
    set db [::varde::env VARDE_DB]
    set sdc constraints/varde_hlr_$mode.sdc
    need $db database
    need $root/$sdc constraints
    foreach corner {slow fast} { need $out/varde_hlr_$corner.spef "$corner SPEF" }
    puts "views: resolving $sdc on $db, slow and fast corners"
    ::varde::open_db $db ""
    foreach corner {slow fast} { read_spef -corner $corner $out/varde_hlr_$corner.spef }

    # Port delays count from the mean register clock arrival, measured after the tree
    set ::clock_tree_built 1
    cd $root
    read_sdc $sdc
    write_sdc -no_timestamp $work/varde_hlr_$mode.sdc

    set copy [open $work/varde_hlr_$mode.sdc]
    set body [read $copy]
    close $copy
    set f [open $out/varde_hlr_$mode.sdc w]
    puts $f "# Varde-HLR constraints, mode $mode, as the timer resolved $sdc on [file tail $db]"
    puts $f "# Reference pins name registers of this netlist (varde_hlr.v)."
    puts -nonewline $f $body
    close $f
    puts "views: wrote $out/varde_hlr_$mode.sdc"
  }

  model {
    # Load this corner alone
    # With several corners loaded the model takes the slow delays at every corner.
    set corner [corner_of]
    set db [::varde::env VARDE_DB]
    set spef $out/varde_hlr_$corner.spef
    set sdc $out/varde_hlr_func.sdc
    need $db database
    need $spef "$corner SPEF"
    need $sdc "func constraints"
    set libs(slow) [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [::varde::kit_var VARDE_MACRO_SLOW_LIBS]]
    set libs(fast) [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [::varde::kit_var VARDE_MACRO_FAST_LIBS]]
    set libs(typ) [concat $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [::varde::kit_var VARDE_MACRO_TYP_LIBS]]
    puts "views: timing model, func mode, $corner corner"
    foreach lib $libs($corner) {
      need $lib Liberty
      read_liberty $lib
    }
    read_db $db
    read_spef $spef

    # Drop the port driving cells
    # The model would otherwise carry the clock port's driver in every arc.
    set source [open $sdc]
    set lines [split [read $source] "\n"]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
    set model_sdc $work/varde_hlr_func_$corner.model.sdc
    set f [open $model_sdc w]
    puts $f [join $kept "\n"]
    close $f
    puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $model_sdc"
    read_sdc $model_sdc
    puts [format "views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
      [sta::worst_slack -max] [sta::worst_slack -min]]

    set lib $out/varde_hlr_func_$corner.lib
    write_timing_model -library_name varde_hlr_func_$corner -cell_name varde_hlr $lib
    dict for {clock worst} [clock_to_output $lib 0.010] {
      puts [format "views: %s clock to output from %s %.3f ns at 10 fF (%s)" $corner $clock {*}$worst]
    }
    puts "views: wrote $lib"
  }

  layout {
    set db [::varde::env VARDE_DB]
    need $db database
    read_db $db
    set block [ord::get_db_block]

    # Write the abstract
    # Every layer that the block uses is a full obstruction, with the pins cut out by their own shapes.
    set lef $out/varde_hlr.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef"

    # Count the abstract's pins against the ports
    set f [open $lef]
    set pins [regexp -all -line {^  PIN } [read $f]]
    close $f
    set ports [llength [$block getBTerms]]
    if {$pins != $ports} {
      puts "FAIL abstract: $pins pins in $lef for $ports ports"
      exit 1
    }

    # Write the netlist without fill, tap and antenna cells
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} { dict incr physical [$master getName] }
    }
    set netlist $out/varde_hlr.v
    write_verilog -remove_cells [dict keys $physical] $netlist
    puts "views: wrote $netlist, left out [join [lmap {name count} $physical { string cat "$count $name" }] {, }]"

    # Report the outline and the pin sides
    lassign [::varde::die_um] x0 y0 x1 y1
    puts [format "views: die %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set die [$block getDieArea]
    set sides {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
          set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
          if {[dict get $gaps $side] > 0} { set side inside }
          dict incr sides "[string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $side"
        }
      }
    }
    foreach key [lsort [dict keys $sides]] { puts "views: pins $key [dict get $sides $key]" }
  }

  gds {
    # Check that the copy holds the block and every macro it places
    set gds $out/varde_hlr.gds
    need $gds GDS
    set f [open $gds rb]
    set data [read $f]
    close $f
    set defined {}
    set used {}
    set position 0
    set size [string length $data]
    while {$position + 4 <= $size} {
      binary scan $data @${position}Sucu length type
      if {$length < 4} break

      # Take the names of STRNAME and SNAME records
      if {$type == 6 || $type == 18} {
        binary scan $data @[expr {$position + 4}]a[expr {$length - 4}] name
        set name [string trimright $name "\0"]
        if {$type == 6} { dict set defined $name 1 } else { dict set used $name 1 }
      }
      incr position $length
    }
    set missing {}
    foreach name [concat varde_hlr [::varde::kit_var VARDE_MACROS] [dict keys $used]] {
      if {![dict exists $defined $name] && $name ni $missing} { lappend missing $name }
    }
    if {[llength $missing]} {
      puts "FAIL gds: no structure for [join $missing {, }] in $gds"
      exit 1
    }
    puts "views: $gds holds varde_hlr and [llength [::varde::kit_var VARDE_MACROS]] macro masters,\
      [dict size $defined] structures, every reference defined"
  }

  compare {
    # Compare the corners' clock to output
    # A fast model written with slow delays lands within a few percent of the slow one, so
    # anything above three quarters of it fails.
    foreach corner {slow fast typ} {
      set lib $out/varde_hlr_func_$corner.lib
      need $lib "$corner timing model"
      set delays($corner) [clock_to_output $lib 0.010]
    }
    set failed 0
    foreach clock {clk pclk} {
      foreach corner {slow typ fast} {
        if {![dict exists $delays($corner) $clock]} {
          puts "FAIL compare: no clock to output from $clock in varde_hlr_func_$corner.lib"
          exit 1
        }
        set delay($corner) [lindex [dict get $delays($corner) $clock] 0]
      }
      set ratio [expr {$delay(fast) / $delay(slow)}]
      puts [format "views: clock to output from %s at 10 fF, slow %.3f ns, typ %.3f ns, fast %.3f ns (fast/slow %.2f)" \
        $clock $delay(slow) $delay(typ) $delay(fast) $ratio]
      if {$ratio > 0.75} {
        puts [format "FAIL compare: the fast model's clock to output from %s is %.2f of the slow one's" $clock $ratio]
        set failed 1
      }
    }
    if {$failed} { exit 1 }
  }

  default {
    error "views: VARDE_VIEW $view is not extract, sdc, model, layout, gds or compare"
  }
}
