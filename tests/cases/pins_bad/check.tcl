# Planted fault for the release pin check: the check passes on the placed database, and
# fails once the clk pin is moved 0.96 um along the south edge.
source $::env(VARDE_LIB)/varde.tcl
set ::env(VARDE_PINS_NO_APPLY) 1
source $::env(VARDE_FLOW)/pins.tcl
source $::env(VARDE_FLOW)/pins_release.tcl
read_db $::env(VARDE_DB)

if {[catch {::varde::check_release_pins} message]} {
  puts "test-pins: FAIL, the placed database failed: $message"
  exit 1
}
set index [lsearch -exact $::varde::release_pins clk]
lassign [lrange $::varde::release_pins $index [expr {$index + 5}]] name layer x y w h
place_pin -pin_name clk -layer $layer -location [list [expr {$x + 0.96}] $y] -pin_size [list $w $h] -force_to_die_boundary
if {![catch {::varde::check_release_pins} message]} {
  puts "test-pins: FAIL, the moved clk pin passed"
  exit 1
}
if {![string match "*clk at*" $message]} {
  puts "test-pins: FAIL, the check did not name the moved pin: $message"
  exit 1
}
puts "test-pins: PASS (the placed pins passed, the moved clk pin failed: $message)"
