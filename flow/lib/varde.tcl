# Varde-HLR flow library

# Keep everything shared in ::varde, because ORFS sources the hooks inside a procedure.
namespace eval ::varde {
  variable sram_pattern {RM_IHPSG13_1P_*_c2_bm_bist}

  # List the macro rows
  variable rows {
    north  south {u_ratio_a0 u_ratio_b0 u_ratio_a1 u_ratio_b1}
    middle south {u_linebuf.u_bank_even u_linebuf.u_bank_odd}
    south  north {u_st0 u_st1 u_eq0 u_eq1}
  }

  # Pair flops with scan twins
  variable scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

# Convert database units
proc ::varde::block {} { return [ord::get_db_block] }
proc ::varde::dbu {} { return [[::varde::block] getDbUnitsPerMicron] }
proc ::varde::um {v} { return [expr {double($v) / [::varde::dbu]}] }
proc ::varde::to_dbu {v} { return [expr {round($v * [::varde::dbu])}] }

# Read an environment setting
proc ::varde::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "varde: environment variable $name is not set" }
  return $default
}

# Convert rectangles to microns
proc ::varde::rect_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
proc ::varde::core_um {} { return [rect_um [[block] getCoreArea]] }
proc ::varde::die_um {} { return [rect_um [[block] getDieArea]] }

# Find the SRAM macros
proc ::varde::is_sram {inst} {
  variable sram_pattern
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" && [string match $sram_pattern [$master getName]]}]
}

proc ::varde::macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend found $inst }
  }
  return $found
}

proc ::varde::find_macro {wrapper} {
  set hits {}
  foreach inst [macros] {
    if {[$inst getName] eq "$wrapper.u_macro" && [is_sram $inst]} { lappend hits $inst }
  }
  if {[llength $hits] != 1} {
    error "varde: expected one $::varde::sram_pattern instance named $wrapper.u_macro, found [llength $hits]"
  }
  return [lindex $hits 0]
}

# Find the master's pin edge
proc ::varde::pin_edge {master} {
  set w [$master getWidth]; set h [$master getHeight]
  set near {bottom 0 top 0 left 0 right 0}
  set total 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr total
        set d [dict create bottom [$box yMin] top [expr {$h - [$box yMax]}] left [$box xMin] right [expr {$w - [$box xMax]}]]
        set best [lindex [lsort -stride 2 -index 1 -integer $d] 0]
        dict incr near $best
      }
    }
  }
  foreach edge {bottom top left right} {
    if {[dict get $near $edge] == $total && $total > 0} { return $edge }
  }
  error "varde: signal pins of [$master getName] are not all on one edge ($near)"
}

# Map pin edges to orientations
proc ::varde::orient_facing {master facing} {
  set edge [pin_edge $master]
  set table {
    bottom {south R0 north MX}
    top    {south MX north R0}
  }
  if {![dict exists $table $edge $facing]} { error "varde: no orientation puts the $edge pins of [$master getName] $facing" }
  return [dict get $table $edge $facing]
}

proc ::varde::pins_facing {inst} {
  set edge [pin_edge [$inst getMaster]]
  set orient [$inst getOrient]
  set map {
    R0   {bottom south top north left west right east}
    MX   {bottom north top south left west right east}
    MY   {bottom south top north left east right west}
    R180 {bottom north top south left east right west}
  }
  if {![dict exists $map $orient]} { return "unknown($orient)" }
  return [dict get $map $orient $edge]
}

# Collect the placed rows
proc ::varde::macro_rows {} {
  variable rows
  set out {}
  foreach {row facing wrappers} $rows {
    set insts {}
    foreach w $wrappers { lappend insts [find_macro $w] }
    lappend out [list $row $facing $insts]
  }
  return $out
}

proc ::varde::row_span {insts} {
  set lx 1e12; set ly 1e12; set ux -1e12; set uy -1e12
  foreach inst $insts {
    lassign [rect_um [$inst getBBox]] a b c d
    set lx [expr {min($lx, $a)}]; set ly [expr {min($ly, $b)}]
    set ux [expr {max($ux, $c)}]; set uy [expr {max($uy, $d)}]
  }
  return [list $lx $ly $ux $uy]
}

# Find bands and free spans
proc ::varde::bands {} {
  lassign [core_um] clx cly cux cuy
  foreach r [macro_rows] {
    lassign $r row facing insts
    set span($row) [row_span $insts]
  }
  set gap [env VARDE_MACRO_GAP 20]
  return [dict create \
    band_a [list [lindex $span(south) 3] [lindex $span(middle) 1]] \
    band_b [list [lindex $span(middle) 3] [lindex $span(north) 1]] \
    north_free [list [expr {[lindex $span(north) 2] + $gap}] $cux] \
    south_free [list [expr {[lindex $span(south) 2] + $gap}] $cux] \
    middle_free [list [expr {[lindex $span(middle) 2] + $gap}] $cux]]
}

# Find or create pin nets
proc ::varde::bterm_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "varde: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} { set net [[block] findNet $name] }
    $bterm connect $net
  }
  return $net
}

proc ::varde::iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set base "[$inst getName]_$pin"
    set name $base
    set i 0
    while {[[block] findNet $name] ne "NULL"} { set name "${base}_[incr i]" }
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Recognize a scan flop
proc ::varde::is_scan_flop {inst} {
  return [string match {sg13g2_sdf*} [[$inst getMaster] getName]]
}

# Trace a clock pin's port
proc ::varde::clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it; break }
    }
    if {$driver eq ""} { return [list "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_*lgcp*} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match {sg13g2_inv_*} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

# Trace a net's buffer root
proc ::varde::buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Find the first stages of hlr_sync and hlr_reset_sync by structure, as the flops that
# sample another domain, a port or a constant directly.
proc ::varde::first_stages {flops domains} {
  set first {}
  foreach inst $flops {
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL"} continue
    set name [$inst getName]
    set mine [dict get $domains $name]
    set why ""
    foreach bterm [$d getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set why "port [$bterm getName]" }
    }
    foreach it [$d getITerms] {
      if {![$it isOutputSignal]} continue
      set drv [$it getInst]
      set m [[$drv getMaster] getName]
      if {[string match {sg13g2_tie*} $m]} { set why "constant ($m)" }
      if {[dict exists $domains [$drv getName]] && [dict get $domains [$drv getName]] ne $mine} {
        set why "[dict get $domains [$drv getName]] register [$drv getName]"
      }
    }
    if {$why ne ""} { dict set first $name $why }
  }
  return $first
}

# Report slack at both corners
proc ::varde::report_slack {stage} {
  foreach corner {slow fast} {
    utl::info FLW 9120 [format "varde timing: %s, %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# Average the clk leaf arrivals
proc ::varde::leaf_mean {side} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Report each SRAM's clock lead
proc ::varde::report_sram_lead {} {
  set slow [leaf_mean max]
  set fast [leaf_mean min]
  foreach inst [macros] {
    set pin [get_pins [$inst getName]/A_CLK]
    utl::info FLW 9121 [format "varde clock: %-30s lead %.3f ns slow, %.3f ns fast" [$inst getName] \
      [expr {$slow - [get_property $pin arrival_max_rise]}] [expr {$fast - [get_property $pin arrival_min_rise]}]]
  }
}

# Remove delay chains
# Take out every run of three or more sg13g2_buf_1 in series, each driving only the next,
# and keep the last of the run. Setup repair leaves such runs within 20 um of each other on
# the accumulator's update paths, up to 26 long and 2.7 ns, where hold has over 1 ns to
# spare. The caller repairs hold again afterwards.
proc ::varde::remove_delay_chains {} {
  set block [block]
  set chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue

    # Start at a buffer that no single-load sg13g2_buf_1 drives
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_buf_1" && [llength [$input getITerms]] == 2
        && [llength [$input getBTerms]] == 0} continue

    # Follow the run
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set output [[$current findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] != 2} break
      set next ""
      foreach pin [$output getITerms] {
        if {![$pin isOutputSignal]} { set next [$pin getInst] }
      }
      if {[[$next getMaster] getName] ne "sg13g2_buf_1"} break
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= 3} { lappend chains $chain }
  }

  # Feed the last buffer of each run from the run's input
  set removed 0
  foreach chain $chains {
    set input [[[$block findInst [lindex $chain 0]] findITerm A] getNet]
    set last [$block findInst [lindex $chain end]]
    [$last findITerm A] disconnect
    [$last findITerm A] connect $input
    foreach name [lrange $chain 0 end-1] {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
      incr removed
    }
  }
  utl::info FLW 9105 "varde repair: $removed buffers of [llength $chains] delay chains removed"
  return $removed
}
