# Timing after legalization

# Estimate by corner again
# The stock detailed placement step reloads the platform's nominal layer values.
source $::env(LAYER_PARASITICS_FILE)

# Legalizing the repaired placement cost up to 0.6 ns, and the resized cells reopened a
# few slew limits on macro pins: repair both again, then legalize the new and resized cells.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 9104 "Placement violations after the second repair: [check_placement -verbose]."
estimate_parasitics -placement

# Connect the supplies of new cells
global_connect
