# Fussen-MSM pair tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile's estimate of 26,000

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"  # outline fixed at RTL freeze: 84.240 x 117.720 um
min = 9910
max = 9920
