# Global routing adjustments

# Reduce the layer capacity for the router only, while the placer keeps the flat 0.3 of
# fastroute.tcl. Metal2 is reduced most because a crowded Metal2 slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair setup without a margin
# Global routing reads setup about 0.13 ns worse than extraction, and the repair after
# detailed routing works on the extracted wires.
set ::env(SETUP_SLACK_MARGIN) 0.0

# Add the antenna diodes
source $::env(VARDE_FLOW)/input_diodes.tcl
