# Antenna diodes at the input pins

source $::env(VARDE_LIB)/varde.tcl

# Give each gate on an input port's net a diode of its own
# The abstract tells the chip's router nothing of the gates behind the pins, so a long
# chip-level net could break the antenna rule at the first gate. Outputs need none, since
# the block's own output buffers drive them.
proc ::varde::input_diodes {} {
  set block [block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "varde: sg13g2_antennanp is not in the loaded libraries" }

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend ports [list [$bterm getName] $net]
  }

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

  # Legalize the diodes alone: every placed cell keeps its place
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

  # How far each diode landed from its gate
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

::varde::input_diodes
