# Power grid

source $::env(VARDE_LIB)/varde.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Keep 5 um between the lines of the 5 um ring and the straps under 5 um wide, because
# TM2.bR wants 5 um between TopMetal2 lines over 5 um wide that run side by side for 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the Metal5 cell grid
# Lay the Metal5 straps in a grid of their own, midway between two rails and joined to
# TopMetal1 only. Metal5 runs parallel to the rails, and in the rail grid pdngen either
# joins a rail and the strap above it with one via array the width of the core (a wall
# across Metal2 to Metal4) or leaves that rail without its TopMetal1 stacks (376 mV of drop).
define_pdn_grid -name cells -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cells -layer Metal5 -width 1.6 -pitch 60.48 -offset 1.89 -spacing 2.18 -extend_to_core_ring
add_pdn_connect -grid cells -layers {Metal5 TopMetal1}

# Build the SRAM grid
# Lay Metal5 pairs across the Metal4 pins every 25 um, which puts two VDD straps over the
# 38.8 um of VDD! at the pin edge.
set srams [lsort -unique [lmap inst [::varde::macros] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0 -spacing 8.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
