# Wire parasitics by corner

# Read the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale to sign-off's extraction corners
# Estimate every stage with 12% more capacitance at the slow corner and 12% less at the
# fast one, as sign-off extracts. At nominal values a block that closed in the flow
# missed setup by 0.19 ns once extracted.
set corner_scale {slow 1.12 fast 0.88}
set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $source] "\n"]
close $source
foreach {corner scale} $corner_scale {
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
  }

  # Use the technology's via resistance
  # The platform file gives 2 ohms a cut and the technology 20 on Via1 to Via4, which
  # extraction uses.
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getResistance] <= 0} continue
    if {[$layer getName] in {Cont}} continue
    set_layer_rc -corner $corner -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
  }
}
