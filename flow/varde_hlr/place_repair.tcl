# Placement timing repair

# repair_design leaves high-fanout nets on chains of small buffers, which read up to
# 9 ns late before sizing. Repair setup here, before legalization.
estimate_parasitics -placement
repair_timing_helper -setup

# Connect the supplies of new cells
global_connect
