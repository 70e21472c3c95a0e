kind = "block"
kit = "asap7"
cells = 56000                     # twice the 28,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # of the 3% per rail, tile 1% and top 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 7610                        # outline at RTL freeze: 87.210 x 87.210 um from 58% utilization
