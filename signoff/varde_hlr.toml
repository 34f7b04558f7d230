include = "signoff/varde_hlr.limits.toml"
design = "design.json"

[files]
synth = "build/varde_hlr/results/1_synth.v"
odb = "build/varde_hlr/results/6_final.odb"
gds = "build/varde_hlr/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/varde_hlr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/varde_hlr_shift.sdc"]

# driver and load of every port, from the interface description
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# full-rate streaming at the planned and the largest accepted merge queue
[[extra_bench]]
top = "varde_hlr_tb"
files = ["tb/hlr_model.sv", "tb/hlr_frames.sv", "tb/hlr_bus_if.sv", "tb/hlr_bench.sv", "tb/varde_hlr_tb.sv"]
plusargs = ["+test=backtoback"]
defines = ["HLR_MERGE_QUEUE_DEPTH=8"]

[[extra_bench]]
top = "varde_hlr_tb"
files = ["tb/hlr_model.sv", "tb/hlr_frames.sv", "tb/hlr_bus_if.sv", "tb/hlr_bench.sv", "tb/varde_hlr_tb.sv"]
plusargs = ["+test=backtoback"]
defines = ["HLR_MERGE_QUEUE_DEPTH=16"]

# test ports in func: a quarter of the clk period, from the interface description
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in shift: no looser than the tightest stream budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
