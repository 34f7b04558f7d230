# Varde-HLR clock tree, routing and GDS settings

# Build the clock tree
# Cluster at most 8 sinks, because the kit's fanout limit of 8 binds the tree too, leaves
# and root alike.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(VARDE_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(VARDE_FLOW)/clock_post.tcl
export HOLD_SLACK_MARGIN      = 0.05

# Adjust global routing
export PRE_GLOBAL_ROUTE_TCL   = $(VARDE_FLOW)/grt_adjust.tcl
export POST_GLOBAL_ROUTE_TCL  = $(VARDE_FLOW)/grt_post.tcl

# Repair after detailed routing
export POST_DETAIL_ROUTE_TCL  = $(VARDE_FLOW)/route_eco.tcl

# Fill with plain fill cells only, because the decap cells break M1.b.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# Report the final timing
export POST_FINAL_REPORT_TCL  = $(VARDE_FLOW)/final_post.tcl

# Skip the stock metrics
# scan_en reaches the clock gates ahead of the port delays' reference pin, where the stock
# metrics' report_checks -from does not end. Each stage reports its own slack instead.
export SKIP_REPORT_METRICS    = 1
