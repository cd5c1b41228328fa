# Ayutthaya-MFE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.45

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_pix"
modes = ["func", "sw_off", "mbist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tck"
modes = ["func", "sw_off", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "pix_*"
modes = ["func", "sw_off", "shift", "mbist"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["flag_*", "vec_*"]
modes = ["func", "sw_off", "shift", "mbist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "sw_off", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# One pixel per lane per cycle: 155 MHz / 76,800 cycles a frame / 8 lanes = 252 fps a lane
[[goal]]
figure = "fps_per_lane"
value = "bench_fps / bench_lanes"
min = 250

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# Outline at the specification's 64% utilization of the top's own area, fixed at RTL
# freeze: four slice outlines of 1.995 mm2, plus 0.452 mm2 of the top's cells and
# 0.186 mm2 of its two tables over 64% (0.998 mm2)
[[goal]]
figure = "die_area_um2"
max = 9000000
