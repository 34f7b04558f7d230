include = "signoff/varde_hlr_125.limits.toml"
design = "design.json"

# Triple every tool's time-out. The kit's latch-up rules run flat on one thread and took
# 169 minutes of the 180 allowed on the machine that made release 1.0, and a slower machine
# ran out of time.
patience = 3

# Read the layout after the antenna diode ECO
[files]
synth = "build/varde_hlr/results/1_synth.v"
odb = "build/varde_hlr/antenna_eco/results/6_final.odb"
gds = "build/varde_hlr/antenna_eco/results/6_final.gds"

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

# Take every port's driver and load from the interface description.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Stream at full rate with the smallest and the largest accepted merge queue depth.
[[extra_bench]]
top = "varde_hlr_tb"
files = ["tb/hlr_model.sv", "tb/hlr_frames.sv", "tb/hlr_bus_if.sv", "tb/hlr_bench.sv", "tb/varde_hlr_tb.sv"]
plusargs = ["+test=backtoback"]
defines = ["HLR_MERGE_QUEUE_DEPTH=4"]

[[extra_bench]]
top = "varde_hlr_tb"
files = ["tb/hlr_model.sv", "tb/hlr_frames.sv", "tb/hlr_bus_if.sv", "tb/hlr_bench.sv", "tb/varde_hlr_tb.sv"]
plusargs = ["+test=backtoback"]
defines = ["HLR_MERGE_QUEUE_DEPTH=16"]

# Require at least 2.0 ns on the test ports in func, the SDC's quarter of the grade's clk period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Check every port in shift at no looser than the tightest stream budget.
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

# Allow unused port bits
[[allow]]
what = "constant_output"
names = ["apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "no register has a field in bits 28, 29 and 31, and the ID value has 0 there"

[[allow]]
what = "unread_input"
names = ["apb_prot", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the interface description ignores apb_prot, and no writable field lies in bits 15:11 or 31:27"

[[allow]]
what = "unread_input"
names = ["s_pix_tdata[30]", "s_pix_tdata[31]", "s_pix_tdata[62]", "s_pix_tdata[63]"]
reason = "the pixel stream format leaves bits 31:30 and 63:62 of a beat unused"

# Declare the clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_request", "u_cdc.cfg_acknowledge", "u_cdc.core_cfg_ready", "u_cdc.event_request", "u_cdc.event_acknowledge", "u_cdc.apb_settled"]
reason = "request and acknowledge toggles and two status levels, each into a two-flop hlr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_clip_level", "u_cdc.snapshot_width", "u_cdc.snapshot_height", "u_cdc.snapshot_min_samples", "u_cdc.snapshot_rebuild_en"]
reason = "the settings snapshot is held while its request toggle is in flight, and the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.event_sent", "u_cdc.event_label_count", "u_cdc.event_resolve_cycles"]
reason = "the events and values are held while their request toggle is in flight, and the APB side loads them on the synchronized toggle"

# Declare the reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop hlr_reset_sync of its own clock"

# Compare committed and rebuilt views
[[rebuilt]]
committed = "views/varde_hlr.lef"
built = "build/varde_hlr/views/varde_hlr.lef"

[[rebuilt]]
committed = "views/varde_hlr_func_*.lib"
built = "build/varde_hlr/views/varde_hlr_func_*.lib"
