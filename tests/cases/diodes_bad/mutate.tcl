# Planted faults for the input diode check: one port's diode removed, another's moved away
read_db $::env(VARDE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend found [list [$bterm getName] [$iterm getInst]] }
  }
}
set found [lsort -index 0 $found]
if {[llength $found] < 2} { error "mutate: fewer than two input diodes in $::env(VARDE_DB)" }
lassign [lindex $found 0] removed_port removed
lassign [lindex $found end] moved_port moved
odb::dbInst_destroy $removed
set core [$block getCoreArea]
$moved setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
puts "mutate: removed the diode of $removed_port, moved the diode of $moved_port to the core's center"
write_db $::env(VARDE_OUT)
