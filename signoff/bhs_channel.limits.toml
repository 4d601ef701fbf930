kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the 17,000-cell estimate at LAGS = 16

[limits]
ir_drop_pct = 2.0                  # 2.0% here and 1.0% in the top share the 3% rail budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS: functional
[[timing.clock]]
name = ["ch_clk*"]
modes = ["func"]
period_ns = 7.2727                 # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["fab_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
optional = true                    # only as a virtual clock for boundary budgets

# CLOCKS: scan shift at 25 MHz
[[timing.clock]]
name = ["ch_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["fab_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]
optional = true
