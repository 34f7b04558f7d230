# Check the placed pins

source $::env(VARDE_LIB)/varde.tcl
set ::env(VARDE_PINS_NO_APPLY) 1
source $::env(VARDE_FLOW)/pins.tcl
unset ::env(VARDE_PINS_NO_APPLY)
source $::env(VARDE_FLOW)/pins_release.tcl
::varde::check_release_pins
