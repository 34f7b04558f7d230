# Scan insertion

# Insert scan on the database, because execute_dft_plan adds no lockup latch and may end a
# chain on a synchronizer's first stage. Clock gates come from the RTL with their test enable.

source [file join [file dirname [info script]] varde.tcl]

# Swap flops for scan twins
proc ::varde::scan_swap {} {
  set block [block]
  set db [ord::get_db]
  set se [bterm_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $::varde::scan_twin $old]} {
      if {[string match {sg13g2_d[fl]*} $old] && ![string match {sg13g2_dlygate*} $old]} { lappend kept "[$inst getName] ($old)" }
      continue
    }
    set twin [$db findMaster [dict get $::varde::scan_twin $old]]
    set name [$inst getName]
    set nets {}
    foreach it [$inst getITerms] {
      if {[$it isSpecial] || [[$it getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$it getNet]
      if {$net ne "NULL"} { dict set nets [[$it getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$new findITerm $pin] connect $net }
    [$new findITerm SCE] connect $se
    [$new findITerm SCD] connect [iterm_net $new Q]
    incr swapped
  }
  if {[llength $kept]} {
    utl::warn FLW 9101 "varde scan: [llength $kept] storage cells without a scan twin stay out of the chains: [lrange $kept 0 9]"
  }
  utl::info FLW 9102 "varde scan: $swapped flops replaced by their scan twins, SCE on scan_en"
  return $swapped
}

# Order the points in a U, up the west half and down the east half in bands of alternating
# direction, so that both ends of a chain lie at the south edge.
proc ::varde::u_order {points band} {
  if {[llength $points] < 2} { return [lmap p $points {lindex $p 0}] }
  set xs [lsort -real [lmap p $points {lindex $p 1}]]
  set xmid [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}; set east {}
  foreach p $points {
    if {[lindex $p 1] < $xmid} { lappend west $p } else { lappend east $p }
  }
  set order {}
  foreach {half dir} [list $west up $east down] {
    set keyed {}
    foreach p $half {
      lassign $p name x y
      set b [expr {int(floor($y / $band))}]
      if {$dir eq "down"} { set b [expr {-$b}] }
        set xk [expr {($b % 2) ? -$x : $x}]
      lappend keyed [list $name $b $xk]
    }
    foreach k [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lappend order [lindex $k 0] }
  }
  return $order
}

# Stitch the chains by clock
proc ::varde::scan_stitch {} {
  set block [block]
  set chains_clk [env VARDE_SCAN_CHAINS_CLK 7]
  set chains_pclk [env VARDE_SCAN_CHAINS_PCLK 1]

  # Find each flop's clock
  set flops {}
  set domains {}
  set inverted {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [clock_root [$inst findITerm CLK]] root inv
    if {$root ni {clk pclk}} { error "varde scan: [$inst getName] is clocked from '$root', neither clk nor pclk" }
    lappend flops $inst
    dict set domains [$inst getName] $root
    if {$inv % 2} { lappend inverted [$inst getName] }
  }
  set first [first_stages $flops $domains]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "# chain clock length first last (first stages of synchronisers never end a chain)"
  set chain 0
  foreach {root count} [list clk $chains_clk pclk $chains_pclk] {
    set members {}
    foreach inst $flops {
      if {[dict get $domains [$inst getName]] ne $root} continue
      lassign [$inst getLocation] x y
      set w [$inst getMaster]
      lappend members [list [$inst getName] [um [expr {$x + [$w getWidth] / 2}]] [um [expr {$y + [$w getHeight] / 2}]]]
    }
    if {[llength $members] < $count} { error "varde scan: $root has [llength $members] flops for $count chains" }
    # Split the flops into stripes
    set members [lsort -real -index 1 $members]
    set n [llength $members]
    for {set k 0} {$k < $count} {incr k} {
      set part [lrange $members [expr {$k * $n / $count}] [expr {($k + 1) * $n / $count - 1}]]
      set xs [lmap p $part {lindex $p 1}]; set ys [lmap p $part {lindex $p 2}]
      set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
      set band [expr {max(8.0, 2.0 * sqrt($area / [llength $part]))}]
      set order [u_order $part $band]
      # Put inverted-clock flops first
      set neg {}; set pos {}
      foreach f $order { if {$f in $inverted} { lappend neg $f } else { lappend pos $f } }
      set order [concat $neg $pos]
      # Keep synchronizers off chain ends
      if {[dict exists $first [lindex $order end]]} {
        for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
          if {![dict exists $first [lindex $order $i]]} break
        }
        if {$i < 0} { error "varde scan: chain $chain has only first stages" }
        set keep [lindex $order $i]
        set order [concat [lreplace $order $i $i] [list $keep]]
      }
      stitch_chain $chain $order
      puts $report [format "%d %s %d %s %s" $chain $root [llength $order] [lindex $order 0] [lindex $order end]]
      incr chain
    }
  }
  close $report
  utl::info FLW 9103 "varde scan: $chain chains stitched ([llength $flops] flops, [dict size $first] first stages kept off the chain ends, [llength $inverted] on an inverted clock)"
}

# Stitch one chain
proc ::varde::stitch_chain {k order} {
  set block [block]
  set prev [bterm_net "scan_in\[$k\]"]
  foreach name $order {
    set inst [$block findInst $name]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $prev
    set prev [iterm_net $inst Q]
  }
  # Move scan_out off its tie
  set so [$block findBTerm "scan_out\[$k\]"]
  set old [$so getNet]
  if {$old ne "NULL"} {
    $so disconnect
    set loads 0
    foreach it [$old getITerms] { if {![$it isOutputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach it [$old getITerms] {
        set drv [$it getInst]
        if {[string match {sg13g2_tie*} [[$drv getMaster] getName]]} { odb::dbInst_destroy $drv }
      }
      odb::dbNet_destroy $old
    }
  }
  $so connect $prev
}

# Buffer the remaining ports
# The stock port buffering runs before the chains are stitched and skips test_mode, which
# the flow holds by case analysis. Sign-off wants a buffer at every switching port.
proc ::varde::buffer_ports_left {master_name clocks} {
  set block [block]
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [$net getITerms]
    if {[llength $pins] == 0} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]

    # Skip tied and buffered ports
    set tied 0
    foreach pin $pins {
      if {[$pin isOutputSignal] && [string match {sg13g2_tie*} [[[$pin getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    if {[llength $pins] == 1 && [llength [$net getBTerms]] == 1} {
      set only [lindex $pins 0]
      set only_master [[$only getInst] getMaster]
      if {[string match {sg13g2_buf_*} [$only_master getName]] && [$only isOutputSignal] != $input} continue
    }

    # Insert the port buffer
    set stem [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $master "port_buffer_$stem"]
    set inner [odb::dbNet_create $block "port_net_$stem"]
    set box [$bterm getBBox]
    lassign [core_um] clx cly cux cuy
    set x [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2}]], $clx + 1.0), $cux - 10.0)}]
    set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], $cly + 1.0), $cuy - 10.0)}]
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    if {$input} {
      foreach pin $pins {
        $pin disconnect
        $pin connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    lappend added $name
  }
  utl::info FLW 9106 "varde ports: [llength $added] ports buffered after stitching: [lrange $added 0 19]"
  return $added
}
