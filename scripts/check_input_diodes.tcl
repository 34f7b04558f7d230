# Antenna diodes at the input pins

# Fail a gate on an input port's net that has no sg13g2_antennanp within this distance.
set bound_um 50.0

# Read the database
read_db $::env(VARDE_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Check each input port's gates
set failed 0
set ports 0
set gates 0
set unread {}
set worst 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set diodes {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        puts "FAIL diode_placed [$bterm getName]: [$inst getName] is not placed"
        set failed 1
        continue
      }
      lappend diodes $inst
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $inst
    }
  }
  if {[llength $loads] == 0} {
    lappend unread [$bterm getName]
    continue
  }
  incr ports
  foreach load $loads {
    incr gates
    lassign [center $load] gx gy
    set near ""
    foreach diode $diodes {
      lassign [center $diode] dx dy
      set d [expr {(abs($gx - $dx) + abs($gy - $dy)) / $dbu}]
      if {$near eq "" || $d < $near} { set near $d }
    }
    if {$near eq ""} {
      puts "FAIL diode_beside [$bterm getName]: no sg13g2_antennanp on the net of [$load getName]"
      set failed 1
    } elseif {$near > $bound_um} {
      puts [format "FAIL diode_beside %s: the nearest diode is %.1f um from %s, over %.0f um" \
        [$bterm getName] $near [$load getName] $bound_um]
      set failed 1
    } else {
      set worst [expr {max($worst, $near)}]
    }
  }
}

# Report the verdict
if {$ports == 0} {
  puts "FAIL input_diodes: no input port drives a gate in $::env(VARDE_CHECK_DB)"
  exit 1
}
puts [format "input diodes: %d input ports reach %d gates, nearest diode at most %.1f um away (bound %.0f um); %d unread inputs reach no gate: %s" \
  $ports $gates $worst $bound_um [llength $unread] [join $unread " "]]
if {$failed} {
  puts "INPUT DIODES: FAIL"
  exit 1
}
puts "INPUT DIODES: PASS"
