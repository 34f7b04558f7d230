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

# Repair setup without new buffers
# The buffer move leaves runs of sg13g2_buf_1 in series here (13 buffers in 3 runs were
# left after global routing on route 21), and removing them after global routing would leave
# the route guides stale.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"

# Add the antenna diodes
source $::env(VARDE_FLOW)/input_diodes.tcl
