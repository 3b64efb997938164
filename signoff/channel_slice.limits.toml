# Channel slice partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                   # twice the planned 27,000

[limits]
ir_drop_pct = 1.5               # the slice's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.692               # 130 MHz
uncertainty_ns = [0.05, 0.2308] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 40.0                # 25 MHz shift
uncertainty_ns = [0.05, 1.2]
