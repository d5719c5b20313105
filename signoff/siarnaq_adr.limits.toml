# siarnaq_adr: the specification's limits for the block's sign-off

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; the ceiling allows for synthesis settings
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.695

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# sample bus, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]

# raster link, east edge
[[timing.port]]
name = ["rl_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["rl_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.3]

# AHB-Lite, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

# fabric reset, released on a fabric_clk edge
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

# scan and test ports, a quarter of the period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# the chip's clock generator
[[timing.port]]
name = ["core_clk", "fabric_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# neighbours' drivers and the wires to them
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# workload figures
[[goal]]
figure = "bench_tile_cycles"
max = 1100

[[goal]]
figure = "bench_step_cycles"
max = 11

[[goal]]
figure = "bench_dropped_beats"
max = 0

[[goal]]
figure = "bench_ingest_msps"
min = 920

# outline fixed at RTL freeze: die 2,500.80 x 1,576.26 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 3941912
