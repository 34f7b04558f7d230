# Func constraints with a name that matches nothing
source constraints/varde_hlr_func.sdc
set_max_delay -ignore_clock_latency 8.51 -from [get_pins u_cdc/u_missing_sync/stage1_reg/CLK]
