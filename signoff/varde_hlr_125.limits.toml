# Varde-HLR speed grade at 125 MHz: the statement of work with the core clock at 8.0 ns.
# Every other limit, port budgets in ns included, is the statement of work's.
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 2.5

# drop and power at the slow corner of the requirements
[power]
corner = "slow_1p08V_125C"

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks: core 125 MHz (the grade), APB 50 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# front-end pixels
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# frame-buffer replay
[[timing.port]]
name = "s_rpl_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# labels to the frame-buffer writer
[[timing.port]]
name = "m_lbl_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# rebuilt pixels
[[timing.port]]
name = "m_rgb_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# APB and its interrupt
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]

# sustained 1080p60 workload
[[goal]]
figure = "bench_p1_latency_max"
max = 5

[[goal]]
figure = "bench_p2_latency_max"
max = 8

[[goal]]
figure = "bench_late_lines"
max = 0

# the outline of release 1.0, so that the grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
min = 3560000
max = 3561000
