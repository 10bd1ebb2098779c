# Travertine-EYE 18G lane partition: the specification's limits for the
# 18 Gsym/s speed grade, in the same outline as the 17 Gsym/s part.
# Port budgets of the partition are derived from the top's and kept with
# the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells a lane

[limits]
ir_drop_pct = 0.8              # the lane's share of the 3% rail budget; the top holds the other 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.8             # Gray pointer buses and every other crossing, launch to first synchronizer flop

# Functional mode: 3% setup uncertainty, 8 ps hold uncertainty
[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.83333            # 1.2 GHz
uncertainty_ns = [0.008, 0.0250]

# Scan shift: 100 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 58% starting utilization, scan flops counted
[[goal]]
figure = "die_area_um2"
max = 4560
