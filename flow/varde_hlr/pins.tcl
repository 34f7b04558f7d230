# Pin placement

source $::env(VARDE_LIB)/varde.tcl

# Match signal ports by pattern
proc ::varde::ports_of {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set n [$bterm getName]
    foreach p $patterns { if {[string match $p $n]} { lappend names $n; break } }
  }
  return [lsort -dictionary $names]
}

# Place interfaces beside their bands
proc ::varde::pin_plan {} {
  set b [bands]
  set inset 5.0
  return [list \
    pix  left   [lambda_span $b band_a $inset] {s_pix_*} \
    rpl  left   [lambda_span $b band_b $inset] {s_rpl_*} \
    lbl  right  [lambda_span $b band_a $inset] {m_lbl_*} \
    rgb  right  [lambda_span $b band_b $inset] {m_rgb_*} \
    apb  top    [lambda_span $b north_free $inset] {apb_* irq} \
    test bottom [lambda_span $b south_free $inset] {clk rst_n pclk presetn test_mode scan_en scan_in* scan_out*}]
}

# Inset a band's span
proc ::varde::lambda_span {bands key inset} {
  lassign [dict get $bands $key] lo hi
  return [list [expr {$lo + $inset}] [expr {$hi - $inset}]]
}

# Constrain each interface's pins
proc ::varde::constrain_pins {} {
  set seen {}
  foreach {name side span patterns} [pin_plan] {
    lassign $span lo hi
    set region [format "%s:%.2f-%.2f" $side $lo $hi]
    # Group each bus in order
    set ports [ports_of $patterns]
    set buses {}
    foreach p $ports {
      if {[regexp {^(.*)\[\d+\]$} $p -> base]} { dict lappend buses $base $p }
    }
    dict for {base bits} $buses {
      set_io_pin_constraint -group -order -pin_names $bits
    }
    set_io_pin_constraint -pin_names $ports -region $region
    puts [format "varde pins: %-5s %-6s %4d pins on %s" $name $side [llength $ports] $region]
    lappend seen {*}$ports
  }

  # Catch ports without a side
  set missing {}
  foreach p [ports_of [list *]] { if {$p ni $seen} { lappend missing $p } }
  if {[llength $missing]} { error "varde pins: ports without a side: $missing" }
}

# Place the pins where release 1.0 had them
# The grade keeps release 1.0's outline, macro rows and pins, so that it drops into the same
# chip floorplan. The pin placer orders pins by the placement, which moved 89 of them along
# their edges (up to 60 um) in the grade's first builds, so every signal pin is placed from
# the committed table of release 1.0's abstract instead. The table's pins lie inside the
# plan's spans, which check_floorplan still checks.
proc ::varde::place_release_pins {} {
  variable release_pins
  set ports [ports_of [list *]]
  set placed {}
  foreach {name layer x y w h} $release_pins {
    if {$name ni $ports} { error "varde pins: $name of the release table is not a port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h] -force_to_die_boundary
    lappend placed $name
  }
  set missing {}
  foreach p $ports { if {$p ni $placed} { lappend missing $p } }
  if {[llength $missing]} { error "varde pins: ports missing from the release table: $missing" }
  puts "varde pins: [llength $placed] pins placed from the release table"
}

# Check the pins against the table
proc ::varde::check_release_pins {} {
  variable release_pins
  set moved {}
  foreach {name layer x y w h} $release_pins {
    set bterm [[block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cx [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set cy [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    if {abs($cx - $x) > 0.005 || abs($cy - $y) > 0.005} { lappend moved [format "%s at %.3f %.3f, table %.3f %.3f" $name $cx $cy $x $y] }
  }
  if {[llength $moved]} { error "varde pins: [llength $moved] pins off the release table: [lrange $moved 0 4]" }
  puts "varde pins: [expr {[llength $release_pins] / 6}] pins at their release places"
}

# Apply the pin plan
if {[info exists ::env(VARDE_PINS_NO_APPLY)] == 0} {
  source $::env(VARDE_FLOW)/pins_release.tcl
  ::varde::place_release_pins
}
