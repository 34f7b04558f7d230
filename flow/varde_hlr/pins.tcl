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

# Apply the pin plan
if {[info exists ::env(VARDE_PINS_NO_APPLY)] == 0} {
  ::varde::constrain_pins
}
