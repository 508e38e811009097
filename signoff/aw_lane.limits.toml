# aw_lane: the hardened lane partition, placed four times, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the lane's estimate of 17,000

[limits]
ir_drop_pct = 1.5                  # the lane's half of the 3% budget; aw_top has the other half

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline, fixed at RTL freeze from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1920000
