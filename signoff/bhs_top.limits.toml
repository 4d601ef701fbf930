kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # 1.0% here and 2.0% in each partition share the 3% rail budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS: functional
[[timing.clock]]
name = ["ch_clk*"]
modes = ["func"]
period_ns = 7.2727                 # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# CLOCKS: scan shift at 25 MHz
[[timing.clock]]
name = ["ch_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORTS: functional
[[timing.port]]
name = ["ch*_axis_*"]              # samples, source synchronous with ch_clkN
modes = ["func"]
input_ns = [0.0, 3.6]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ch*_stop_*"]              # stop handshakes on their channel clock
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["superframe_pulse"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]                       # clocks, resets, scan ports
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# PORTS: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT: from the sustained workload run
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_accumulator_updates_pct"
min = 100

# OUTLINE: fixed at RTL freeze, from 52% partition utilization at 4.97:1 (5,152.32 x 1,035.72 um)
[[goal]]
figure = "die_area_um2"
max = 5336400
