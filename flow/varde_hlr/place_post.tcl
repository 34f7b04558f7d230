# Timing after legalization

source $::env(VARDE_LIB)/varde.tcl

# Load the corner values again
# The stock detailed placement step reloads the platform's nominal layer values.
source $::env(LAYER_PARASITICS_FILE)

# Repair slew and setup again, because legalizing the repaired placement cost up to 0.6 ns
# and the resized cells reopened a few slew limits on macro pins.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# Remove the delay chains that setup repair leaves
::varde::remove_delay_chains

# Legalize new and resized cells
detailed_placement
optimize_mirroring
utl::info FLW 9104 "Placement violations after the second repair: [check_placement -verbose]."
estimate_parasitics -placement

# Connect the new cells' supplies
global_connect
