# SRAM clocks and timing after the tree

source $::env(VARDE_LIB)/varde.tcl

set block [ord::get_db_block]

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the ungated clk tree
set tree {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} continue
    lappend queue $out
    lappend tree $inst
  }
}
utl::info FLW 9111 "varde clock: [llength $tree] buffers in the ungated clk tree"

# Read the tree buffers' arrivals
proc ::varde::tree_arrivals {tree} {
  set arrivals {}
  foreach inst $tree {
    dict set arrivals $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  }
  return $arrivals
}

# Pick a chain's source and length
# Feed each SRAM clock over a chain of buffers up to 300 um apart, because the tree's early
# nets run through the middle of the die, far from most macros, and an unbuffered clock
# wire of 1 mm costs about 0.5 ns. The source is a tree buffer in the macro's band, chosen
# for the chain's delay.
proc ::varde::pick_source {arrivals used spot band target stage} {
  lassign $spot px py
  lassign $band low high
  set best ""
  set best_cost 1e9
  dict for {inst arrival} $arrivals {
    set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
    if {$loads > 7} continue
    lassign [$inst getLocation] ix iy
    set ix [um $ix]
    set iy [um $iy]
    if {$iy < $low || $iy > $high} continue
    set shortest [expr {max(1, int(ceil((abs($ix - $px) + abs($iy - $py)) / 300.0)))}]
    for {set stages $shortest} {$stages <= $shortest + 6} {incr stages} {
      set cost [expr {abs($arrival + $stages * $stage - $target) + 0.01 * $stages + ($inst in $used ? 0.02 : 0)}]
      if {$cost < $best_cost} {
        set best [list $inst $stages $shortest]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} { error "varde clock: no tree buffer in the band $band" }
  return $best
}

# Chain buffers to the pin
# Name the buffers and nets apart, because Verilog refuses a cell named like a wire.
proc ::varde::build_chain {name source pin spot stages} {
  set block [block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  lassign [$source getLocation] sx sy
  set sx [um $sx]
  set sy [um $sy]
  lassign $spot tx ty
  set run_x [expr {abs($tx - $sx)}]
  set total [expr {$run_x + abs($ty - $sy)}]
  set net [[$source findITerm X] getNet]
  set buffers {}
  for {set k 1} {$k <= $stages} {incr k} {
    set along [expr {$total * $k / $stages}]
    if {$along <= $run_x} {
      set x [expr {$sx + ($tx > $sx ? $along : -$along)}]
      set y $sy
    } else {
      set x $tx
      set y [expr {$sy + ($ty > $sy ? 1 : -1) * ($along - $run_x)}]
    }
    set buffer [odb::dbInst_create $block $master "${name}_buffer_$k"]
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net_$k"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
  }
  $pin connect $net
  return $buffers
}

# Delete a chain
proc ::varde::remove_chain {buffers pin} {
  $pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Find a point's row side
proc ::varde::row_side {x y span gap} {
  lassign $span lx ly ux uy
  if {$x > $ux + $gap} { return east }
  if {$y > ($ly + $uy) / 2} { return north }
  return south
}

# Keep tree nets on one side
# Move a load across the row to a buffer of the same tree on its own side (arrival within
# 60 ps, a free output) where the way round is over 200 um longer. The tree builder does
# not see the macros, and no vertical signal layer crosses one, so such a wire detours
# through a gap or round the row's end and breaks the clock-pin slew limit.
set middle [::varde::row_span [lindex [lsearch -inline -index 0 [::varde::macro_rows] middle] 2]]
set gap [::varde::env VARDE_MACRO_GAP 20]

# Find the middle row's crossings
set edges {}
foreach inst [lindex [lsearch -inline -index 0 [::varde::macro_rows] middle] 2] {
  lappend edges [::varde::rect_um [$inst getBBox]]
}
set edges [lsort -real -index 0 $edges]
set crossings [list [expr {[lindex $middle 2] + $gap}]]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] - [lindex $left 2] >= $gap} {
    lappend crossings [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
  }
}

# Collect the clock buffer drivers
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set loads [expr {[llength [$net getITerms]] - 1}]
    dict set drivers [$inst getName] [dict create inst $inst net $net root [::varde::buffer_root $net] \
      x [::varde::um $x] y [::varde::um $y] side [::varde::row_side [::varde::um $x] [::varde::um $y] $middle $gap] loads $loads \
      arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
  }
}

# Move the crossing loads
set moved 0
set stranded 0
dict for {name driver} $drivers {
  set net [dict get $driver net]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set x [::varde::um $x]
    set y [::varde::um $y]
    set side [::varde::row_side $x $y $middle $gap]
    if {$side eq "east" || [dict get $driver side] eq "east" || $side eq [dict get $driver side]} continue

    # Skip loads with short detours
    set dx [dict get $driver x]
    set detour 1e9
    foreach crossing $crossings {
      set detour [expr {min($detour, abs($dx - $crossing) + abs($x - $crossing) - abs($dx - $x))}]
    }
    if {$detour < 200} continue
    set best ""
    set best_distance 1e9
    dict for {other candidate} $drivers {
      if {$other eq $name || $other eq [$inst getName]} continue
      if {[dict get $candidate side] ne $side || [dict get $candidate loads] >= 8} continue
      if {[dict get $candidate root] ne [dict get $driver root]} continue
      if {abs([dict get $candidate arrival] - [dict get $driver arrival]) > 0.06} continue
      set distance [expr {abs([dict get $candidate x] - $x) + abs([dict get $candidate y] - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 9116 [format "varde clock: no buffer on the %s side for %s on %s, %.0f um out of the way" \
        $side [$inst getName] [$net getName] $detour]
      incr stranded
      continue
    }
    $pin disconnect
    $pin connect [dict get $drivers $best net]
    dict set drivers $best loads [expr {[dict get $drivers $best loads] + 1}]
    dict set drivers $name loads [expr {[dict get $drivers $name loads] - 1}]
    incr moved
  }
}
utl::info FLW 9117 "varde clock: $moved tree loads moved to a buffer on their side of the middle row, $stranded left"
estimate_parasitics -placement

# Find the far clock sinks
# Give each sink over 200 um from its driver, counted through the middle row's crossings,
# a buffer beside it. The tree builder can hang a single register on an upper-level net
# whose other loads lie far away, and one sat 730 um down such a wire with 152 ps of
# clock-pin slew at the typical corner.
set master [[ord::get_db] findMaster sg13g2_buf_4]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  set dx [::varde::um $dx]
  set dy [::varde::um $dy]
  set driver_side [::varde::row_side $dx $dy $middle $gap]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]] || [::varde::is_sram $inst]} continue
    set box [$pin getBBox]
    set x [::varde::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [::varde::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [::varde::row_side $x $y $middle $gap]
    set length [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$side ne $driver_side && "east" ni [list $side $driver_side]} {
      set length 1e9
      foreach crossing $crossings {
        set length [expr {min($length, abs($dx - $crossing) + abs($x - $crossing) + abs($dy - $y))}]
      }
    }
    if {$length > 200} { lappend far_sinks [list $pin $x $y] }
  }
}

# Buffer the far sinks
set index 0
foreach sink $far_sinks {
  lassign $sink pin x y
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master "varde_clock_sink_buffer_$index"]
  $buffer setLocation [::varde::to_dbu $x] [::varde::to_dbu $y]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "varde_clock_sink_net_$index"]
  $out setSigType CLOCK
  $pin disconnect
  $pin connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  incr index
}
utl::info FLW 9118 "varde clock: $index sinks over 200 um from their tree buffer got a buffer beside them"
global_connect
detailed_placement
estimate_parasitics -placement

# Find the SRAM spots and bands
set bands [::varde::bands]
set macro_clocks {}
foreach inst [::varde::macros] {
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne "NULL"} continue
  lassign [::varde::rect_um [$inst getBBox]] mx0 my0 mx1 my1
  lassign [::varde::rect_um [$pin getBBox]] x0 y0 x1 y1
  set faces_south [expr {abs($y0 - $my0) < abs($y1 - $my1)}]
  set spot [list [expr {($x0 + $x1) / 2}] [expr {$faces_south ? $my0 - 14.0 : $my1 + 14.0}]]
  set edge [expr {$faces_south ? $my0 : $my1}]
  set band ""
  foreach key {band_a band_b} {
    lassign [dict get $bands $key] low high
    if {abs($edge - $low) < 1.0 || abs($edge - $high) < 1.0} { set band [list $low $high] }
  }
  if {$band eq ""} { error "varde clock: [$inst getName] faces no logic band" }
  dict set macro_clocks [$inst getName] [dict create inst $inst pin $pin spot $spot band $band stage 0.12 buffers {}]
}

# Set the SRAM lead target
# Aim 15% above the specification's 0.6 to 0.8 ns, because placement estimates read the
# tree about 15% slower than the extracted layout and the lead shrinks with it.
set lead_target 0.82
set lead_window {0.74 0.90}

# Build and resize the chains
# A chain keeps its source while its length can hit the window, so that the rounds converge.
# Chains share a source only where that fits the target 20 ps better, since each shared net
# loses a little of its own timing and the band of the ratio macros has few early nets.
for {set round 0} {$round < 10} {incr round} {
  set mean [::varde::leaf_mean max]
  set arrivals [::varde::tree_arrivals $tree]
  set rebuilt 0
  dict for {name clock} $macro_clocks {
    set pin [dict get $clock pin]
    set index [lsearch [dict keys $macro_clocks] $name]

    # Resize chains outside the window
    if {[llength [dict get $clock buffers]]} {
      set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set lead [expr {$mean - $arrival}]
      if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} continue
      set source [dict get $clock source]
      set start [get_property [get_pins [$source getName]/X] arrival_max_rise]
      set count [llength [dict get $clock buffers]]
      set stage [expr {($arrival - $start) / $count}]
      dict set clock stage $stage
      ::varde::remove_chain [dict get $clock buffers] $pin
      dict set clock buffers {}
      set stages [expr {$count + round(($lead - $lead_target) / $stage)}]
      if {$stages == $count} { set stages [expr {$count + ($lead > $lead_target ? 1 : -1)}] }
      if {$stages >= [dict get $clock shortest]} {
        dict set clock buffers [::varde::build_chain "varde_sram_clock_$index" $source $pin [dict get $clock spot] $stages]
        dict set macro_clocks $name $clock
        incr rebuilt
        continue
      }
    }

    # Start a new chain
    set used [lmap other [dict values $macro_clocks] {expr {[dict exists $other source] ? [dict get $other source] : [continue]}}]
    lassign [::varde::pick_source $arrivals $used [dict get $clock spot] [dict get $clock band] \
      [expr {$mean - $lead_target}] [dict get $clock stage]] source stages shortest
    dict set clock source $source
    dict set clock shortest $shortest
    dict set clock buffers [::varde::build_chain "varde_sram_clock_$index" $source $pin [dict get $clock spot] $stages]
    dict set macro_clocks $name $clock
    incr rebuilt
  }
  if {$rebuilt == 0} break
  utl::info FLW 9112 "varde clock: round $round built $rebuilt SRAM clock chains"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Report the SRAM leads
::varde::report_sram_lead

# Split clock nets over fanout
# Split every clock net over the kit's fanout limit of 8 into groups of up to 8 loads,
# taken west to east, each with a buffer of its own. The tree builder can leave a root with
# more branches than that, as under a clock gate with few sinks.
set master [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * [llength $loads] / $groups}] [expr {($g + 1) * [llength $loads] / $groups - 1}]]
    set name "varde_clock_split_[$net getId]_$g"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    foreach load $group {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
  }
  utl::info FLW 9115 "varde clock: [$net getName] split into $groups groups of its [llength $loads] loads"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints against the built tree
# With ::clock_tree_built set, the port delays count from the register nearest the mean
# arrival (-reference_pin).
set ::clock_tree_built 1
cd $::env(VARDE_ROOT)
read_sdc $::env(VARDE_SDC)
estimate_parasitics -placement

# Repair setup, then hold
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize new and resized cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report slack and skew
::varde::report_slack "clock tree"
report_clock_skew
