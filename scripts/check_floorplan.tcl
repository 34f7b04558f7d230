# Floorplan and scan check

source [file join [file dirname [info script]] .. flow lib session.tcl]
source [file join [file dirname [info script]] .. flow lib checks.tcl]

# Read the pin plan without applying it
set ::env(VARDE_PINS_NO_APPLY) 1
if {![info exists ::env(VARDE_LIB)]} { set ::env(VARDE_LIB) [file normalize [file join [file dirname [info script]] .. flow lib]] }
source [file join [file dirname [info script]] .. flow varde_hlr pins.tcl]

# Open the database
set stage [::varde::env VARDE_STAGE place]
puts "check floorplan: [::varde::env VARDE_DB] at stage $stage"
::varde::open_db [::varde::env VARDE_DB] ""
set block [::varde::block]

# Read the flow settings
set config [file join [::varde::env VARDE_ROOT] flow varde_hlr config.mk]
set f [open $config]; set text [read $f]; close $f
proc setting {text name} {
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} { return "" }
  return $value
}
set min_layer [setting $text MIN_ROUTING_LAYER]
set max_layer [setting $text MAX_ROUTING_LAYER]
set halo [setting $text VARDE_MACRO_HALO]
set target [setting $text VARDE_UTILIZATION]
set gap [setting $text VARDE_MACRO_GAP]
::varde::result routing_settings [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] \
  "signal layers $min_layer to $max_layer in the flow's settings"

# Check the routing layers
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer Metal5] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne "TopMetal2"} { lappend bad "[$bterm getName] on [$layer getName]" }
      if {!$supply && [$layer getRoutingLevel] > $max_level} { lappend bad "[$bterm getName] on [$layer getName]" }
    }
  }
}
::varde::result routing_layers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "signal pins on Metal5 or below, supply pins on TopMetal2"}]

# Check utilization and outline
lassign [::varde::core_um] clx cly cux cuy
set core_area [expr {($cux - $clx) * ($cuy - $cly)}]
set cells 0.0; set macro_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set a [expr {[::varde::um [$m getWidth]] * [::varde::um [$m getHeight]]}]
  if {[$m getType] eq "BLOCK"} { set macro_area [expr {$macro_area + $a}] } elseif {![string match {sg13g2_fill*} [$m getName]] && ![string match {sg13g2_decap*} [$m getName]]} { set cells [expr {$cells + $a}] }
}
set util [expr {($cells + $macro_area) / $core_area}]
set aspect [expr {($cux - $clx) / ($cuy - $cly)}]
::varde::result utilization [expr {$util >= $target - 0.08 && $util <= $target + 0.03}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um); band %.0f%% to %.0f%%" \
     [expr {100 * $util}] $cells $macro_area [expr {$cux - $clx}] [expr {$cuy - $cly}] \
     [expr {100 * ($target - 0.08)}] [expr {100 * ($target + 0.03)}]]
lassign [::varde::die_um] dlx dly dux duy
set die_aspect [expr {($dux - $dlx) / ($duy - $dly)}]
::varde::result outline [expr {abs($aspect - 2.0) < 0.02 && abs($die_aspect - 2.0) < 0.02}] \
  [format "core aspect %.3f, die %.2f x %.2f um aspect %.3f (2:1, long side east-west)" \
     $aspect [expr {$dux - $dlx}] [expr {$duy - $dly}] $die_aspect]

# Check the macro rows
set rows [::varde::macro_rows]
set bad {}
set ys {}
foreach r $rows {
  lassign $r row facing insts
  lassign [::varde::row_span $insts] rx ry rux ruy
  dict set ys $row [list $ry $ruy]
  if {$rx - $clx > 1.0} { lappend bad "$row row starts [format %.2f [expr {$rx - $clx}]] um from the west edge" }
  set prev ""
  foreach inst $insts {
    set got [::varde::pins_facing $inst]
    if {$got ne $facing} { lappend bad "[$inst getName] pins face $got, not $facing" }
    lassign [::varde::rect_um [$inst getBBox]] a b c d
    if {$prev ne "" && $a - $prev < $gap - 0.5} { lappend bad "[$inst getName] [format %.2f [expr {$a - $prev}]] um from its neighbour" }
    set prev $c
  }
}
foreach {lower upper} {south middle middle north} {
  if {[lindex [dict get $ys $lower] 1] > [lindex [dict get $ys $upper] 0]} { lappend bad "$lower row not below $upper row" }
}
set b [::varde::bands]
foreach band {band_a band_b} {
  lassign [dict get $b $band] lo hi
  if {$hi - $lo < 40.0} { lappend bad "$band only [format %.1f [expr {$hi - $lo}]] um high" }
}
::varde::result macro_rows [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad "; "] : [format "3 rows, pins face their band; bands %.1f and %.1f um; %.1f um free east of the middle row" \
     [expr {[lindex [dict get $b band_a] 1] - [lindex [dict get $b band_a] 0]}] \
     [expr {[lindex [dict get $b band_b] 1] - [lindex [dict get $b band_b] 0]}] \
     [expr {[lindex [dict get $b middle_free] 1] - [lindex [dict get $b middle_free] 0] + $gap}]]}]

# Check the macro placement
set problems [::varde::macro_problems]
::varde::result macros_legal [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "fixed, in the core, on grid, apart"}]

# Check the macro keep-outs
set dbu_halo [::varde::to_dbu $halo]
set keepouts {}
foreach inst [::varde::macros] {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $dbu_halo}] [expr {[$box yMin] - $dbu_halo}] [expr {[$box xMax] + $dbu_halo}] [expr {[$box yMax] + $dbu_halo}]]
}
set bad {}
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach k $keepouts {
    lassign $k name x0 y0 x1 y1
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} { lappend bad "row [$row getName] in the keep-out of $name" }
  }
}
# Hold only the rows to the keep-outs after global placement, because its cells are not legal yet.
set cells_in 0
foreach inst [$block getInsts] {
  if {$stage eq "gp" || [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set r [$inst getBBox]
  foreach k $keepouts {
    lassign $k name x0 y0 x1 y1
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr cells_in
      if {$cells_in <= 5} { lappend bad "[$inst getName] in the keep-out of $name" }
    }
  }
}
::varde::result keepouts [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "no row and no cell within $halo um of a macro"}]

# Check the pin sides
set bad {}
set placed 0
lassign [::varde::die_um] dlx dly dux duy
foreach {name side span patterns} [::varde::pin_plan] {
  lassign $span lo hi
  foreach port [::varde::ports_of $patterns] {
    set bterm [$block findBTerm $port]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} { lappend bad "$port unplaced"; continue }
    set box [lindex $boxes 0]
    lassign [list [::varde::um [$box xMin]] [::varde::um [$box yMin]] [::varde::um [$box xMax]] [::varde::um [$box yMax]]] x0 y0 x1 y1
    set on [expr {$x0 <= $dlx + 0.01 ? "left" : $x1 >= $dux - 0.01 ? "right" : $y0 <= $dly + 0.01 ? "bottom" : $y1 >= $duy - 0.01 ? "top" : "inside"}]
    set pos [expr {$on in {left right} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    if {$on ne $side || $pos < $lo - 0.01 || $pos > $hi + 0.01} {
      lappend bad [format "%s on %s at %.2f, wanted %s %.2f-%.2f" $port $on $pos $side $lo $hi]
    } else {
      incr placed
    }
  }
}
::varde::result pin_sides [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] off: [join [lrange $bad 0 7] {; }]" : "$placed pins on their side and span"}]

# Trace the scan chains
proc ::varde::chain_sinks {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set n [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$n getName]]} continue
    dict set seen [$n getName] 1
    foreach bterm [$n getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach it [$n getITerms] {
      if {[$it isOutputSignal]} continue
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$it getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$inst getName]]
      } elseif {[string match {sg13g2_buf_*} $m] || [string match {sg13g2_dlygate*} $m] || [string match {sg13g2_inv_*} $m]} {
        set out [[$inst findITerm [expr {[string match {sg13g2_inv_*} $m] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
  return $found
}

if {$stage eq "floorplan"} {
  puts "NOTE scan_chains                  not stitched before global placement"
} else {
  set flops {}
  set domains {}
  foreach inst [$block getInsts] {
    if {![::varde::is_scan_flop $inst]} continue
    lappend flops $inst
    dict set domains [$inst getName] [lindex [::varde::clock_root [$inst findITerm CLK]] 0]
  }
  set first [::varde::first_stages $flops $domains]
  set bad {}
  set members {}
  set summary {}
  for {set k 0} {$k < 8} {incr k} {
    set want [expr {$k < 7 ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {$net eq "NULL"} { lappend bad "scan_in\[$k\] drives nothing"; continue }
    set length 0
    set last ""
    while {1} {
      set sinks [::varde::chain_sinks $net]
      if {[llength $sinks] != 1} { lappend bad "chain $k breaks after [expr {$last eq "" ? "scan_in" : $last}]: [llength $sinks] scan sinks"; break }
      lassign [lindex $sinks 0] kind name
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$k\]"} { lappend bad "chain $k ends on $name" }
        break
      }
      if {[dict exists $members $name]} { lappend bad "$name in chains [dict get $members $name] and $k"; break }
      dict set members $name $k
      if {[dict get $domains $name] ne $want} { lappend bad "chain $k holds $name on [dict get $domains $name]" }
      incr length
      set last $name
      set net [[[$block findInst $name] findITerm Q] getNet]
    }
    if {$last ne "" && [dict exists $first $last]} { lappend bad "chain $k ends on a first stage $last ([dict get $first $last])" }
    lappend summary "$k:$want:$length"
  }
  set missing [expr {[llength $flops] - [dict size $members]}]
  if {$missing} { lappend bad "$missing scan flops in no chain" }
  ::varde::result scan_chains [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 7] "; "] : "8 chains ([join $summary { }]), [llength $flops] flops, none ends on a first stage"}]
}

if {[::varde::verdict "CHECK FLOORPLAN"]} { exit 1 }
