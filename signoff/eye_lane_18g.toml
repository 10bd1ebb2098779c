# Travertine-EYE lane partition, 18 Gsym/s grade: implementation and port budgets
include = "signoff/eye_lane_18g.limits.toml"
design = "build/18g/sources/designs/eye_lane.json"

[files]
synth = "build/18g/eye_lane/synth/eye_lane.v"
def = "build/18g/eye_lane/final.def"
gds = "build/18g/eye_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eye_lane.sdc"]
vars = { GRADE = "18g" }

[[mode]]
name = "shift"
sdc = ["constraints/eye_lane.sdc"]
vars = { GRADE = "18g" }

# The top's memory appears in the top's bench, which tests the lane where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

# Port budgets, derived from the top's in the partition's constraints, at
# the 18 Gsym/s grade's periods (specification, Speed grade 18G)
[[timing.port]]
name = ["adc_data*", "adc_valid"]
modes = ["func"]
input_ns = [0.04, 0.44]
against = "pin"

[[timing.port]]
name = ["phase_code*"]
modes = ["func"]
output_ns = [0.0, 0.48]
against = "pin"

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["word_valid", "word_data*", "word_window", "reg_ack", "reg_error", "reg_rdata*", "lane_in_reset", "overflow"]
modes = ["func"]
output_ns = [0.0, 0.6]

# The resets are asynchronous. Their input delays only start the timer's
# paths, which the constraints' bounds then time.
[[timing.port]]
name = ["lane_rst_n", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

# The tester takes 30% of the period outside, in every mode. The chains'
# outputs count from the clock pin at this grade, with 180 ps for the top's
# buffers and wire beside the tester's 30%.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4299]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Netlist structure
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the lane's registers are 12 bits wide at most, and the register port keeps the top's full 32-bit write data"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.wr_gray*", "u_buffer.rd_gray*"]
reason = "Gray pointers of the elastic buffer, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.entries*"]
reason = "buffer words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.wr_overflow"]
reason = "sticky overflow flag, a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request", "u_settings.acknowledge"]
reason = "register handshake, four-phase levels"

[[crossing]]
scheme = "qualified"
from = ["u_settings.held_write", "u_settings.held_address*", "u_settings.held_data*", "u_settings.read_data*"]
reason = "held access and read data, stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["window_open"]
reason = "acquisition window from the top's core_clk flop, a level held for two core cycles or more"

# Resets
# In test mode the reset synchronizers are bypassed, so the resets reach
# every flop straight from the pins there.
[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer in both domains"

[[crossing]]
scheme = "other"
from = ["lane_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "the tester drives the resets directly in test mode, clear of every clock edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches two chains by location after the first global placement; scan_en and test_mode are held low for the functional comparison"
