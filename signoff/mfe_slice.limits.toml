# Ayutthaya-MFE slice partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_pix"
modes = ["func", "mbist"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# Outline at the specification's 62% utilization, fixed at RTL freeze: 0.693 mm2 of
# cells and 0.524 mm2 of SRAM over 62% give a core of 1.963 mm2, plus the core ring
[[goal]]
figure = "die_area_um2"
max = 2000000
