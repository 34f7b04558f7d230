# Antenna diodes at the input pins

source $::env(VARDE_LIB)/varde.tcl

# Protect the input gates
# Give each gate on an input port's net a diode of its own, because the abstract tells the
# chip's router nothing of the gates behind the pins and a long chip-level net could break
# the antenna rule at the first gate. Outputs need none, since the block's own output
# buffers drive them.
proc ::varde::input_diodes {} {
  set block [block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "varde: sg13g2_antennanp is not in the loaded libraries" }

  # Collect the input port nets
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend ports [list [$bterm getName] $net]
  }

  # Place diodes beside the gates
  set added {}
  set unread {}
  set index 0
  foreach port [lsort -index 0 $ports] {
    lassign $port name net
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend gates $iterm
    }
    if {[llength $gates] == 0} {
      lappend unread $name
      continue
    }
    foreach iterm $gates {
      set gate [$iterm getInst]
      set box [$gate getBBox]
      set diode [odb::dbInst_create $block $master "varde_pin_diode_$index"]
      incr index
      $diode setOrient [$gate getOrient]
      $diode setLocation [$box xMax] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend added $diode
    }
  }

  # Legalize the diodes alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect

  # Measure the farthest diode
  set worst 0.0
  foreach diode $added {
    set net [[$diode findITerm A] getNet]
    set dbox [$diode getBBox]
    set near ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set gbox [$inst getBBox]
      set d [expr {abs([$gbox xMin] + [$gbox xMax] - [$dbox xMin] - [$dbox xMax]) / 2.0
                   + abs([$gbox yMin] + [$gbox yMax] - [$dbox yMin] - [$dbox yMax]) / 2.0}]
      if {$near eq "" || $d < $near} { set near $d }
    }
    set worst [expr {max($worst, [um $near])}]
  }
  utl::info FLW 9140 [format "varde diodes: %d sg13g2_antennanp beside the gates of %d input ports, farthest %.1f um from its gate; %d inputs drive no gate: %s" \
    [llength $added] [expr {[llength $ports] - [llength $unread]}] $worst [llength $unread] [join $unread " "]]
}

# Protect the SRAM inputs
# Give each SRAM input that logic drives a diode in front of its pin, which protects the
# pin's side of every net. The macro's own wire from the pin to its gate is already at a
# quarter of the cumulative ratio, and the router's check counts the driver's diffusion
# even where only a higher metal joins it, so a net that climbed to Metal5 on its way to
# the driver broke the ratio at the macro's gate (246 against 200). Tied inputs are skipped,
# as their tie cells sit beside the pins, and so are the clock pins, to keep the SRAM lead.
proc ::varde::sram_diodes {} {
  set block [block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [to_dbu $::env(VARDE_MACRO_HALO)]

  set added {}
  set index 0
  foreach inst [macros] {
    set facing [pins_facing $inst]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue

      # Place the diode past the halo
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set diode [odb::dbInst_create $block $master "varde_sram_diode_$index"]
      incr index
      set height [[$diode getMaster] getHeight]
      switch $facing {
        south { set y [expr {[$box yMin] - $halo - $height}] }
        north { set y [expr {[$box yMax] + $halo}] }
        default { error "varde: [$inst getName] faces $facing, not south or north" }
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend added [list $diode $iterm]
    }
  }

  # Legalize the diodes alone
  set diodes [lmap pair $added { lindex $pair 0 }]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect

  # Measure the farthest diode
  set worst 0
  foreach pair $added {
    lassign $pair diode iterm
    set d [$diode getBBox]
    set p [$iterm getBBox]
    set distance [expr {(abs([$d xMin] + [$d xMax] - [$p xMin] - [$p xMax]) + abs([$d yMin] + [$d yMax] - [$p yMin] - [$p yMax])) / 2}]
    set worst [expr {max($worst, $distance)}]
  }
  utl::info FLW 9141 [format "varde diodes: %d sg13g2_antennanp in front of the SRAM inputs that logic drives, farthest %.1f um from its pin" \
    [llength $added] [um $worst]]
}

::varde::input_diodes
::varde::sram_diodes
