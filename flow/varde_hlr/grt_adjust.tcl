# Global routing adjustments

# Set for the router only: the placer keeps the flat 0.3 of fastroute.tcl, and a
# crowded Metal2 slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair setup at global route without a margin
# Global routing reads setup about 0.13 ns worse than extraction, and the repair after
# detailed routing works on the extracted wires.
set ::env(SETUP_SLACK_MARGIN) 0.0

# Antenna diodes beside the gates that the input pins drive, before the router runs
source $::env(VARDE_FLOW)/input_diodes.tcl
