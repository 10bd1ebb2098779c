# Travertine-EYE RF64 top level: the specification's limits for the
# derivative whose histogram banks are each held in two 64x64 two-port
# register files (32 memories), with the 17 Gsym/s part's clocks and the
# lane partition of the 17 Gsym/s part.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.2              # the top's share of the 3% rail budget; each lane partition holds the other 0.8%

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# Functional mode: 3% setup uncertainty, 8 ps hold uncertainty
[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 0.94118            # 1.0625 GHz, one clock a lane
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.77778            # 562.5 MHz, half of core_clk
uncertainty_ns = [0.008, 0.0534]

# Scan shift: 100 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ADC interface, south edge: source-synchronous, so budgets count from the lane clock pin
[[timing.port]]
name = ["lane*_adc_data*", "lane*_adc_valid"]
modes = ["func"]
input_ns = [0.05, 0.43]
against = "pin"

[[timing.port]]
name = ["lane*_phase_code*"]
modes = ["func"]
output_ns = [0.0, 0.42]
against = "pin"

# AXI4-Lite, west edge, on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Arm and done, west edge, on core_clk
[[timing.port]]
name = ["arm", "done"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: the test controller's side takes 30% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: 4 symbols a lane clock in every lane, none dropped
[[goal]]
figure = "bench_symbols_per_lane_cycle"
min = 4.0

[[goal]]
figure = "bench_dropped_symbols"
max = 0

# Outline: 52% starting utilization over the L's core with the 32 memories,
# scan flops counted, the width still set by the partition row; about
# 68,600 um2 by the first estimate. The figure is the bounding box of the L.
[[goal]]
figure = "die_area_um2"
max = 69500
