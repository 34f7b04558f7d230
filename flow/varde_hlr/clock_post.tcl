# SRAM clocks and timing after the tree

source $::env(VARDE_LIB)/varde.tcl
source $::env(VARDE_FLOW)/sram_leads.tcl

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
set stranded {}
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
      lappend stranded [list $pin [dict get $driver root] $side $x $y $detour]
      continue
    }
    $pin disconnect
    $pin connect [dict get $drivers $best net]
    dict set drivers $best loads [expr {[dict get $drivers $best loads] + 1}]
    dict set drivers $name loads [expr {[dict get $drivers $name loads] - 1}]
    incr moved
  }
}
utl::info FLW 9117 "varde clock: $moved tree loads moved to a buffer on their side of the middle row, [llength $stranded] left"

# Report the loads left across the row
foreach load $stranded {
  lassign $load pin root side x y detour
  utl::warn FLW 9116 [format "varde clock: no buffer on the %s side for %s on %s, %.0f um out of the way" \
    $side [[$pin getInst] getName] [[$pin getNet] getName] $detour]
}
estimate_parasitics -placement

# Find the far clock sinks
# List each sink over 200 um from its driver, counted through the middle row's crossings.
# The tree builder can hang a single register on an upper-level net whose other loads lie
# far away, and one sat 730 um down such a wire with 152 ps of clock-pin slew at the
# typical corner.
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

# Collect the leaf buffers of each root
# A leaf buffer drives register clock pins. Its arrival, and the median of its root's leaves,
# say where a far sink can move without leaving the rest of its branch.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {![string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  dict lappend leaves [::varde::buffer_root $net] [list $net [::varde::um $x] [::varde::um $y] \
    [get_property [get_pins [$driver getName]/X] arrival_max_rise]]
}
set leaf_median {}
dict for {root list} $leaves {
  set sorted [lsort -real [lmap leaf $list {lindex $leaf 3}]]
  dict set leaf_median $root [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Move far sinks to a leaf near them
# Hang a far register on a leaf buffer of its own root within 150 um and on its side of the middle
# row, whose arrival is within 80 ps of the root's median leaf, where one has a free output.
# A buffer of its own would make the sink about 0.15 ns later than its branch.
set moved 0
set left {}
foreach sink $far_sinks {
  lassign $sink pin x y
  set root [::varde::buffer_root [$pin getNet]]
  set side [::varde::row_side $x $y $middle $gap]
  set best ""
  set best_cost 1e9
  if {[dict exists $leaves $root] && ![string match *lgcp* [[[$pin getInst] getMaster] getName]]} {
    set median [dict get $leaf_median $root]
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net lx ly arrival
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance > 150 || abs($arrival - $median) > 0.08} continue
      if {[::varde::row_side $lx $ly $middle $gap] ne $side || [llength [$net getITerms]] > 8} continue
      set cost [expr {$distance + 1000 * abs($arrival - $median)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    lappend left $sink
    continue
  }
  $pin disconnect
  $pin connect $best
  incr moved
}
utl::info FLW 9118 "varde clock: $moved sinks over 200 um from their tree buffer moved to a leaf buffer near them"

# Buffer the far sinks left
# Give each far sink that no leaf could take a buffer beside it.
set index 0
foreach sink $left {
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

# Balance the branches
# Bring each clock gate's registers within 150 ps of the median clk register arrival, and
# then each leaf buffer's within 80 ps, in up to five passes. A late gate takes its clock
# from one level higher, about 0.15 ns earlier. A late leaf takes
# its input from a tree buffer near it that arrives early enough, and an early leaf gets an
# sg13g2_buf_4 stage in front of its buffer. The tree builder balances the gated branches
# against the ungated tree only coarsely, and it hangs some leaves 800 um from their parent,
# where the wire alone costs up to 0.6 ns.
proc ::varde::clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# Read the register arrivals by leaf net and by gate
proc ::varde::branch_arrivals {} {
  set by_net {}
  set by_gate {}
  set gate_of {}
  set all {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net $net $arrival
    if {![dict exists $gate_of $net]} {
      set gate ""
      set up $net
      for {set depth 0} {$depth < 64} {incr depth} {
        set driver [clock_driver $up]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} { set gate $driver; break }
        if {![string match sg13g2_buf_* $master]} break
        set up [[$driver findITerm A] getNet]
      }
      dict set gate_of $net $gate
    }
    set gate [dict get $gate_of $net]
    if {$gate ne ""} { dict lappend by_gate $gate $arrival }
  }
  set all [lsort -real $all]
  return [list [lindex $all [expr {[llength $all] / 2}]] $by_net $by_gate]
}

# Take a clock pin one level up the tree
proc ::varde::raise_clock_pin {pin} {
  set parent [clock_driver [$pin getNet]]
  if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} { return 0 }
  set upper [[$parent findITerm A] getNet]
  if {[llength [$upper getITerms]] > 8} { return 0 }
  $pin disconnect
  $pin connect $upper
  return 1
}

proc ::varde::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Collect the strong tree buffers with a free output
# Leave out the weaker buffers, because a buffer stage that pads a leaf is an sg13g2_buf_4,
# and one that took eight leaves came out 0.28 ns late.
proc ::varde::free_buffers {middle gap} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} continue
    set driver [clock_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
    lassign [$driver getLocation] x y
    set x [um $x]
    set y [um $y]
    lappend found [list $net [buffer_root $net] $x $y [row_side $x $y $middle $gap] \
      [get_property [get_pins [$driver getName]/X] arrival_max_rise]]
  }
  return $found
}

set master [[ord::get_db] findMaster sg13g2_buf_4]
set padded 0
set raised 0
set moved 0
for {set pass 0} {$pass < 5} {incr pass} {
  lassign [::varde::branch_arrivals] median by_net by_gate
  set changes 0

  # Raise the late gates first
  if {$pass < 2} {
    dict for {gate arrivals} $by_gate {
      set offset [expr {[::varde::mean $arrivals] - $median}]
      if {$offset <= 0.15} continue
      incr changes [set done [::varde::raise_clock_pin [$gate findITerm CLK]]]
      incr raised $done
      utl::info FLW 9114 [format "varde clock: %s registers %.3f ns after the median, gate %s" \
        [$gate getName] $offset [expr {$done ? "raised one level" : "left, no free output above"}]]
    }
    if {$changes} {
      global_connect
      estimate_parasitics -placement
      continue
    }
  }

  # Then the leaves
  set free [::varde::free_buffers $middle $gap]
  dict for {net arrivals} $by_net {
    set offset [expr {[::varde::mean $arrivals] - $median}]
    if {abs($offset) <= 0.08} continue
    set driver [::varde::clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {$offset > 0} {
      # Move a late leaf to a near buffer that arrives early enough
      set input [[$driver findITerm A] getNet]
      set root [::varde::buffer_root $input]
      set wanted [expr {[get_property [get_pins [$driver getName]/A] arrival_max_rise] - $offset}]
      lassign [$driver getLocation] x y
      set x [::varde::um $x]
      set y [::varde::um $y]
      set side [::varde::row_side $x $y $middle $gap]
      set best ""
      set best_cost 1e9
      foreach candidate $free {
        lassign $candidate other other_root cx cy other_side arrival
        if {$other eq $input || $other eq $net || $other_root ne $root || $other_side ne $side} continue
        if {$arrival > $wanted + 0.02 || $arrival < $wanted - 0.12} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > 250 || [llength [$other getITerms]] > 8} continue
        if {$distance < $best_cost} {
          set best $other
          set best_cost $distance
        }
      }
      if {$best ne ""} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $best
        set free [lsearch -all -inline -not -exact -index 0 $free $best]
        incr moved
        incr changes
      }
      continue
    }
    set input [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master "varde_clock_pad_buffer_$padded"]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set padded_net [odb::dbNet_create $block "varde_clock_pad_net_$padded"]
    $padded_net setSigType CLOCK
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $padded_net
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $padded_net
    incr padded
    incr changes
  }
  utl::info FLW 9114 [format "varde clock: balance pass %d, median %.3f ns, %d changes" $pass $median $changes]
  if {!$changes} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 9114 "varde clock: $padded leaves delayed by a buffer stage, $moved leaves moved to a near buffer, $raised gates raised"

# Take the select registers early
# Hang each read select register of the statistics engine, and each entry select of the
# resolver, on a tree buffer within 400 um that arrives 0.15 to 0.40 ns ahead of its own
# clock pin, the nearest that does. The read selects launch the update paths of the
# accumulator (the bank word through the alignment shift and the adders into the held
# entry and the cache entries), the longest of the block. The entry selects sit on the
# ungated tree and launch into the divider behind the resolver's gate, which missed by
# 0.035 ns with their own clock. Only short paths feed either. The read data registers of
# u_st0 launch the statistics fold into the held and cache entries behind the cache's gate,
# the grade's worst paths once the pins stand at release 1.0's places (route 28: -0.031 ns
# after the repair rounds), and only the macro's read feeds them (+0.39 ns of setup at
# route 27). The tie cells that share a register's name are left out.
proc ::varde::is_early_select {name} {
  return [expr {[string match {u_stats.read_select*} $name] || [string match {u_resolver.entry_parity*} $name]
                || [string match {u_st0.rdata*} $name]}]
}
set early 0
set free [::varde::free_buffers $middle $gap]
foreach inst [$block getInsts] {
  if {![::varde::is_early_select [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set pin [$inst findITerm CLK]
  set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set root [::varde::buffer_root [$pin getNet]]
  lassign [::varde::rect_um [$pin getBBox]] x y
  set side [::varde::row_side $x $y $middle $gap]
  set best ""
  set best_cost 1e9
  foreach candidate $free {
    lassign $candidate net net_root cx cy net_side arrival
    if {$net_root ne $root || $net_side ne $side || [llength [$net getITerms]] > 8} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > 400 || $arrival > $before - 0.15 || $arrival < $before - 0.40} continue
    if {$distance < $best_cost} {
      set best $net
      set best_cost $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 9113 [format "varde clock: no earlier buffer near %s" [$inst getName]]
    continue
  }
  $pin disconnect
  $pin connect $best
  incr early
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![::varde::is_early_select [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  utl::info FLW 9113 [format "varde clock: %s clock at %.3f ns" [$inst getName] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
utl::info FLW 9113 "varde clock: $early select registers taken early"

# Run a trunk into the ratio band
# Carry the clock from the port buffer's net north through the open east side of the middle
# row and then west along the band under the ratio macros, in sg13g2_buf_16 stages up to
# 300 um apart. The ratio macros sit 2.6 to 3.0 mm from the clk pin, and the tree's own nets
# in their band arrive too late for a chain to reach the lead that their reads need. The
# ratio chains then hang from the trunk, and every other chain may too.
set port_buffer ""
foreach load [[[$block findBTerm clk] getNet] getITerms] {
  if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
    set port_buffer [$load getInst]
  }
}
if {$port_buffer eq ""} { error "varde clock: no buffer on the clk port's net" }
set bands [::varde::bands]
set ratio_spots {}
foreach inst [lindex [lsearch -inline -index 0 [::varde::macro_rows] north] 2] {
  lassign [::varde::rect_um [[$inst findITerm A_CLK] getBBox]] x0 y0 x1 y1
  lappend ratio_spots [expr {($x0 + $x1) / 2}]
}
lassign [dict get $bands band_b] band_low band_high
lassign [::varde::rect_um [$port_buffer getBBox]] start_x start_y
set trunk_y [expr {($band_low + $band_high) / 2}]
set trunk_end [expr {[tcl::mathop::+ {*}$ratio_spots] / [llength $ratio_spots]}]
set points [list [list $start_x $start_y] [list $start_x $trunk_y] [list $trunk_end $trunk_y]]
set length [expr {abs($trunk_y - $start_y) + abs($start_x - $trunk_end)}]
set trunk_stages [expr {int(ceil($length / 300.0))}]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set net [[$port_buffer findITerm X] getNet]
for {set k 1} {$k <= $trunk_stages} {incr k} {
  set along [expr {$length * $k / $trunk_stages}]
  set rise [expr {abs($trunk_y - $start_y)}]
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$start_y + ($trunk_y > $start_y ? $along : -$along)}]
  } else {
    set x [expr {$start_x - ($along - $rise)}]
    set y $trunk_y
  }
  set buffer [odb::dbInst_create $block $master "varde_clock_trunk_buffer_$k"]
  $buffer setLocation [::varde::to_dbu $x] [::varde::to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "varde_clock_trunk_net_$k"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend tree $buffer
}
utl::info FLW 9119 [format "varde clock: ratio band trunk of %d buffers over %.0f um from %s" $trunk_stages $length [$port_buffer getName]]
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

# Set the SRAM lead targets
# Aim each chain 17% above the middle of its macro's window, because placement estimates
# read the tree about 15% slower than the extracted layout and the lead shrinks with it.
# A chain is built again once its lead is 0.08 ns off its aim.
set lead_scale 1.17
set lead_slack 0.08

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
    set lead_target [expr {$lead_scale * [::varde::lead_aim $name]}]

    # Resize chains outside the window
    if {[llength [dict get $clock buffers]]} {
      set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set lead [expr {$mean - $arrival}]
      if {abs($lead - $lead_target) <= $lead_slack} continue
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

# Drop the trunk's unused end
set dropped 0
for {set k $trunk_stages} {$k >= 1} {incr k -1} {
  set buffer [$block findInst varde_clock_trunk_buffer_$k]
  set out [[$buffer findITerm X] getNet]
  if {[llength [$out getITerms]] > 1} break
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  incr dropped
}
utl::info FLW 9119 "varde clock: $dropped trunk buffers past the last chain dropped"
estimate_parasitics -placement

# Report the SRAM leads
::varde::report_sram_lead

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

# Remove the delay chains that setup repair leaves, and repair hold again
::varde::remove_delay_chains
estimate_parasitics -placement
repair_timing_helper -hold

# Legalize new and resized cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report slack and skew
::varde::report_slack "clock tree"
report_clock_skew
