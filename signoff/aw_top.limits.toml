# aw_top: the warper's top level, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.5                  # the top's half of the 3% budget; aw_lane has the other half

[routing]
top_layer = "TopMetal1"            # signals on Metal1 to Metal5, and TopMetal1 outside the partitions
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets in func, by interface
[[timing.port]]
name = ["rin_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["wout_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["mark_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_pixels_per_cycle"
min = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 848

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline, fixed at RTL freeze: lanes at 52% starting utilization, a rectangle of about 4:1
[[goal]]
figure = "die_area_um2"
max = 10000000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.8
max = 4.2
