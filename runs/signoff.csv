name,figure,value
varde_hlr,bench_backtoback_stall_pct,0.28
varde_hlr,bench_core_ready_cycles,15
varde_hlr,bench_late_lines,0
varde_hlr,bench_merge_stall_pct,47.43
varde_hlr,bench_p1_latency_max,4
varde_hlr,bench_p1_start_wait_max,0
varde_hlr,bench_p2_latency_max,7
varde_hlr,bench_p2_start_wait_max,0
varde_hlr,bench_resolve_cycles,10226
varde_hlr,cell_area_um2,798497
varde_hlr,core_area_um2,3.27531e+06
varde_hlr,die_area_um2,3.56045e+06
varde_hlr,excepted_endpoints,1340
varde_hlr,exceptions,10
varde_hlr,hold_slack_ns,0.041076
varde_hlr,max_delays_ns,8.51
varde_hlr,period_ns,8.51
varde_hlr,power_mw,50.0071
varde_hlr,setup_slack_ns,0.185337
varde_hlr,synth_cells,46021
varde_hlr,timed_endpoints,27242
varde_hlr,wire_length_um,2.92993e+06
varde_hlr_125,bench_backtoback_stall_pct,0.04
varde_hlr_125,bench_core_ready_cycles,16
varde_hlr_125,bench_late_lines,0
varde_hlr_125,bench_merge_stall_pct,46.51
varde_hlr_125,bench_p1_latency_max,4
varde_hlr_125,bench_p1_start_wait_max,0
varde_hlr_125,bench_p2_latency_max,7
varde_hlr_125,bench_p2_start_wait_max,0
varde_hlr_125,bench_resolve_cycles,10226
varde_hlr_125,cell_area_um2,853686
varde_hlr_125,core_area_um2,3.27531e+06
varde_hlr_125,die_area_um2,3.56045e+06
varde_hlr_125,excepted_endpoints,1490
varde_hlr_125,exceptions,10
varde_hlr_125,hold_slack_ns,0.033805
varde_hlr_125,max_delays_ns,8
varde_hlr_125,period_ns,8
varde_hlr_125,power_mw,54.6404
varde_hlr_125,setup_slack_ns,0.075996
varde_hlr_125,synth_cells,44254
varde_hlr_125,timed_endpoints,28403
varde_hlr_125,wire_length_um,2.98537e+06
