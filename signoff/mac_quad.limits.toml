# Multiply-accumulate partition (mac_quad), placed four times
kind = "block"
kit = "sky130hd"
cells = 36000               # twice the estimate of 18,000 at MAC_COLS = 2

[limits]
ir_drop_pct = 1.5          # half of the 3% static drop; the other half is the top's

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[routing]
top_layer = "met4"
top_supply_layer = "met4"
