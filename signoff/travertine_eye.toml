# Travertine-EYE top level: implementation
include = "signoff/travertine_eye.limits.toml"
design = "design.json"

# cfg_clk is core_clk halved by the same synthesizer, rising edges aligned.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/travertine_eye/synth/travertine_eye.v"
def = "build/travertine_eye/final.def"
gds = "build/travertine_eye/final.gds"

[timing]
max_delay_ns = 0.8

[[mode]]
name = "func"
sdc = ["constraints/travertine_eye.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/travertine_eye.sdc"]

# The kit's view of the memory; its behaviour is the project's model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[macro]]
name = "eye_lane"
lef = "build/eye_lane/abstract/eye_lane.lef"
gds = "build/eye_lane/final.gds"
lib = { slow = "build/eye_lane/abstract/eye_lane_slow.lib", typical = "build/eye_lane/abstract/eye_lane_typical.lib", fast = "build/eye_lane/abstract/eye_lane_fast.lib" }

# The resets are asynchronous. Their input delays only start the timer's
# paths, which the constraints' bounds then time.
[[timing.port]]
name = ["lane*_rst_n", "core_rst_n", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

# The tester takes 30% of the period outside, in every mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Crossings
[[crossing]]
scheme = "other"
from = ["u_arm_unit.window_open"]
reason = "acquisition window, a level of two core cycles or more, synchronized inside each lane partition"

# Resets
# In test mode the reset synchronizers are bypassed, so the resets reach
# every flop straight from the pins there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "lane*_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer in every domain that it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "lane*_rst_n"]
modes = ["shift"]
reason = "the tester drives the resets directly in test mode, clear of every clock edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
