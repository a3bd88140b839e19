# Kirkland-SCE chaining partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.75             # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.033]
