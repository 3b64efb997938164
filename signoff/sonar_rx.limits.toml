# Sonar receive top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                   # twice the top's own planned 19,000

[limits]
ir_drop_pct = 1.5               # the top's share of the 3% static drop

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = ["sonar_clk"]
modes = ["func"]
period_ns = 7.692               # 130 MHz
uncertainty_ns = [0.05, 0.2308] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 20.0                # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 40.0                # 25 MHz shift
uncertainty_ns = [0.05, 1.2]

# Functional port budgets
[[timing.port]]
name = ["elem*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["video_tready"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["video_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 3.85]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 3.85]

[[timing.port]]
name = ["ahb_*", "fabric_irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Outline: fixed at RTL freeze, 3,311.04 x 2,101.68 um (specification, Outline at RTL freeze),
# inside the slot of 7 mm2 that the requirements give
[[goal]]
figure = "die_area_um2"
max = 6960000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.3
max = 1.6

# Throughput
[[goal]]
figure = "bench_video_msps"
min = 32.0
