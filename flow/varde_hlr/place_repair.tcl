# Placement timing repair

# Repair setup here, before legalization, because repair_design leaves high-fanout nets on
# chains of small buffers that read up to 9 ns late before sizing.
estimate_parasitics -placement
repair_timing_helper -setup

# Connect the new cells' supplies
global_connect
