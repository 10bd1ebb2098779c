# Travertine-EYE top level, RF64 derivative: implementation
include = "signoff/travertine_eye_rf64.limits.toml"
design = "build/rf64/sources/design.json"

# cfg_clk is core_clk halved by the same synthesizer, rising edges aligned.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rf64/travertine_eye/synth/travertine_eye.v"
def = "build/rf64/travertine_eye/final.def"
gds = "build/rf64/travertine_eye/final.gds"

# The 17 Gsym/s part's power goal, 15% below release 1.1.1's 191.5 mW at TT
# on the testbench's workload, the partitions included, holds for the
# derivative too.
[[goal]]
figure = "power_mw"
max = 162.8

[timing]
max_delay_ns = 0.8

# Corners
# Sign-off takes a macro's Liberty by corner, not by mode, so each mode has
# corners of its own. Shift mode is timed at WC, TC and BC, the kit's names
# for its SS, TT and FF libraries, and there reads the partition's models of
# shift mode.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

[[mode]]
name = "func"
sdc = ["constraints/travertine_eye.sdc"]
vars = { GRADE = "rf64" }
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/travertine_eye.sdc"]
vars = { GRADE = "rf64" }
corners = ["WC", "TC", "BC"]

# Drop is judged from the bump plan that the grid script writes, VDD and VSS
# in a checkerboard, denser over the arm, each bump a 16 um pad on its
# nearest M9 strap. scripts/power_sources.py copies the points in and checks
# them against the build.
[power]
sources.VDD = [
    ["M9", 16.535, 192.710], ["M9", 16.535, 194.710], ["M9", 16.535, 196.710], ["M9", 16.535, 198.710],
    ["M9", 16.535, 200.710], ["M9", 16.535, 202.710], ["M9", 16.535, 204.710], ["M9", 16.535, 206.710],
    ["M9", 16.535, 208.710], ["M9", 60.285, 192.710], ["M9", 60.285, 194.710], ["M9", 60.285, 196.710],
    ["M9", 60.285, 198.710], ["M9", 60.285, 200.710], ["M9", 60.285, 202.710], ["M9", 60.285, 204.710],
    ["M9", 60.285, 206.710], ["M9", 60.285, 208.710], ["M9", 104.035, 192.710], ["M9", 104.035, 194.710],
    ["M9", 104.035, 196.710], ["M9", 104.035, 198.710], ["M9", 104.035, 200.710], ["M9", 104.035, 202.710],
    ["M9", 104.035, 204.710], ["M9", 104.035, 206.710], ["M9", 104.035, 208.710], ["M9", 154.035, 192.710],
    ["M9", 154.035, 194.710], ["M9", 154.035, 196.710], ["M9", 154.035, 198.710], ["M9", 154.035, 200.710],
    ["M9", 154.035, 202.710], ["M9", 154.035, 204.710], ["M9", 154.035, 206.710], ["M9", 154.035, 208.710],
    ["M9", 35.285, 157.710], ["M9", 35.285, 159.710], ["M9", 35.285, 161.710], ["M9", 35.285, 163.710],
    ["M9", 35.285, 165.710], ["M9", 35.285, 167.710], ["M9", 35.285, 169.710], ["M9", 35.285, 171.710],
    ["M9", 35.285, 173.710], ["M9", 85.285, 157.710], ["M9", 85.285, 159.710], ["M9", 85.285, 161.710],
    ["M9", 85.285, 163.710], ["M9", 85.285, 165.710], ["M9", 85.285, 167.710], ["M9", 85.285, 169.710],
    ["M9", 85.285, 171.710], ["M9", 85.285, 173.710], ["M9", 129.035, 157.710], ["M9", 129.035, 159.710],
    ["M9", 129.035, 161.710], ["M9", 129.035, 163.710], ["M9", 129.035, 165.710], ["M9", 129.035, 167.710],
    ["M9", 129.035, 169.710], ["M9", 129.035, 171.710], ["M9", 129.035, 173.710], ["M9", 179.035, 157.710],
    ["M9", 179.035, 159.710], ["M9", 179.035, 161.710], ["M9", 179.035, 163.710], ["M9", 179.035, 165.710],
    ["M9", 179.035, 167.710], ["M9", 179.035, 169.710], ["M9", 179.035, 171.710], ["M9", 179.035, 173.710],
    ["M9", 16.535, 122.710], ["M9", 16.535, 124.710], ["M9", 16.535, 126.710], ["M9", 16.535, 128.710],
    ["M9", 16.535, 130.710], ["M9", 16.535, 132.710], ["M9", 16.535, 134.710], ["M9", 16.535, 136.710],
    ["M9", 16.535, 138.710], ["M9", 60.285, 122.710], ["M9", 60.285, 124.710], ["M9", 60.285, 126.710],
    ["M9", 60.285, 128.710], ["M9", 60.285, 130.710], ["M9", 60.285, 132.710], ["M9", 60.285, 134.710],
    ["M9", 60.285, 136.710], ["M9", 60.285, 138.710], ["M9", 104.035, 122.710], ["M9", 104.035, 124.710],
    ["M9", 104.035, 126.710], ["M9", 104.035, 128.710], ["M9", 104.035, 130.710], ["M9", 104.035, 132.710],
    ["M9", 104.035, 134.710], ["M9", 104.035, 136.710], ["M9", 104.035, 138.710], ["M9", 154.035, 122.710],
    ["M9", 154.035, 124.710], ["M9", 154.035, 126.710], ["M9", 154.035, 128.710], ["M9", 154.035, 130.710],
    ["M9", 154.035, 132.710], ["M9", 154.035, 134.710], ["M9", 154.035, 136.710], ["M9", 154.035, 138.710],
    ["M9", 35.285, 87.710], ["M9", 35.285, 89.710], ["M9", 35.285, 91.710], ["M9", 35.285, 93.710],
    ["M9", 35.285, 95.710], ["M9", 35.285, 97.710], ["M9", 35.285, 99.710], ["M9", 35.285, 101.710],
    ["M9", 35.285, 103.710], ["M9", 85.285, 87.710], ["M9", 85.285, 89.710], ["M9", 85.285, 91.710],
    ["M9", 85.285, 93.710], ["M9", 85.285, 95.710], ["M9", 85.285, 97.710], ["M9", 85.285, 99.710],
    ["M9", 85.285, 101.710], ["M9", 85.285, 103.710], ["M9", 129.035, 87.710], ["M9", 129.035, 89.710],
    ["M9", 129.035, 91.710], ["M9", 129.035, 93.710], ["M9", 129.035, 95.710], ["M9", 129.035, 97.710],
    ["M9", 129.035, 99.710], ["M9", 129.035, 101.710], ["M9", 129.035, 103.710], ["M9", 179.035, 87.710],
    ["M9", 179.035, 89.710], ["M9", 179.035, 91.710], ["M9", 179.035, 93.710], ["M9", 179.035, 95.710],
    ["M9", 179.035, 97.710], ["M9", 179.035, 99.710], ["M9", 179.035, 101.710], ["M9", 179.035, 103.710],
    ["M9", 222.785, 87.710], ["M9", 222.785, 89.710], ["M9", 222.785, 91.710], ["M9", 222.785, 93.710],
    ["M9", 222.785, 95.710], ["M9", 222.785, 97.710], ["M9", 222.785, 99.710], ["M9", 222.785, 101.710],
    ["M9", 222.785, 103.710], ["M9", 266.535, 87.710], ["M9", 266.535, 89.710], ["M9", 266.535, 91.710],
    ["M9", 266.535, 93.710], ["M9", 266.535, 95.710], ["M9", 266.535, 97.710], ["M9", 266.535, 99.710],
    ["M9", 266.535, 101.710], ["M9", 266.535, 103.710], ["M9", 16.535, 52.710], ["M9", 16.535, 54.710],
    ["M9", 16.535, 56.710], ["M9", 16.535, 58.710], ["M9", 16.535, 60.710], ["M9", 16.535, 62.710],
    ["M9", 16.535, 64.710], ["M9", 16.535, 66.710], ["M9", 16.535, 68.710], ["M9", 104.035, 52.710],
    ["M9", 104.035, 54.710], ["M9", 104.035, 56.710], ["M9", 104.035, 58.710], ["M9", 104.035, 60.710],
    ["M9", 104.035, 62.710], ["M9", 104.035, 64.710], ["M9", 104.035, 66.710], ["M9", 104.035, 68.710],
    ["M9", 197.785, 52.710], ["M9", 197.785, 54.710], ["M9", 197.785, 56.710], ["M9", 197.785, 58.710],
    ["M9", 197.785, 60.710], ["M9", 197.785, 62.710], ["M9", 197.785, 64.710], ["M9", 197.785, 66.710],
    ["M9", 197.785, 68.710], ["M9", 60.285, 17.710], ["M9", 60.285, 19.710], ["M9", 60.285, 21.710],
    ["M9", 60.285, 23.710], ["M9", 60.285, 25.710], ["M9", 60.285, 27.710], ["M9", 60.285, 29.710],
    ["M9", 60.285, 31.710], ["M9", 60.285, 33.710], ["M9", 154.035, 17.710], ["M9", 154.035, 19.710],
    ["M9", 154.035, 21.710], ["M9", 154.035, 23.710], ["M9", 154.035, 25.710], ["M9", 154.035, 27.710],
    ["M9", 154.035, 29.710], ["M9", 154.035, 31.710], ["M9", 154.035, 33.710], ["M9", 247.785, 17.710],
    ["M9", 247.785, 19.710], ["M9", 247.785, 21.710], ["M9", 247.785, 23.710], ["M9", 247.785, 25.710],
    ["M9", 247.785, 27.710], ["M9", 247.785, 29.710], ["M9", 247.785, 31.710], ["M9", 247.785, 33.710],
]
sources.VSS = [
    ["M9", 38.410, 192.710], ["M9", 38.410, 194.710], ["M9", 38.410, 196.710], ["M9", 38.410, 198.710],
    ["M9", 38.410, 200.710], ["M9", 38.410, 202.710], ["M9", 38.410, 204.710], ["M9", 38.410, 206.710],
    ["M9", 38.410, 208.710], ["M9", 82.160, 192.710], ["M9", 82.160, 194.710], ["M9", 82.160, 196.710],
    ["M9", 82.160, 198.710], ["M9", 82.160, 200.710], ["M9", 82.160, 202.710], ["M9", 82.160, 204.710],
    ["M9", 82.160, 206.710], ["M9", 82.160, 208.710], ["M9", 132.160, 192.710], ["M9", 132.160, 194.710],
    ["M9", 132.160, 196.710], ["M9", 132.160, 198.710], ["M9", 132.160, 200.710], ["M9", 132.160, 202.710],
    ["M9", 132.160, 204.710], ["M9", 132.160, 206.710], ["M9", 132.160, 208.710], ["M9", 175.910, 192.710],
    ["M9", 175.910, 194.710], ["M9", 175.910, 196.710], ["M9", 175.910, 198.710], ["M9", 175.910, 200.710],
    ["M9", 175.910, 202.710], ["M9", 175.910, 204.710], ["M9", 175.910, 206.710], ["M9", 175.910, 208.710],
    ["M9", 13.410, 157.710], ["M9", 13.410, 159.710], ["M9", 13.410, 161.710], ["M9", 13.410, 163.710],
    ["M9", 13.410, 165.710], ["M9", 13.410, 167.710], ["M9", 13.410, 169.710], ["M9", 13.410, 171.710],
    ["M9", 13.410, 173.710], ["M9", 57.160, 157.710], ["M9", 57.160, 159.710], ["M9", 57.160, 161.710],
    ["M9", 57.160, 163.710], ["M9", 57.160, 165.710], ["M9", 57.160, 167.710], ["M9", 57.160, 169.710],
    ["M9", 57.160, 171.710], ["M9", 57.160, 173.710], ["M9", 107.160, 157.710], ["M9", 107.160, 159.710],
    ["M9", 107.160, 161.710], ["M9", 107.160, 163.710], ["M9", 107.160, 165.710], ["M9", 107.160, 167.710],
    ["M9", 107.160, 169.710], ["M9", 107.160, 171.710], ["M9", 107.160, 173.710], ["M9", 150.910, 157.710],
    ["M9", 150.910, 159.710], ["M9", 150.910, 161.710], ["M9", 150.910, 163.710], ["M9", 150.910, 165.710],
    ["M9", 150.910, 167.710], ["M9", 150.910, 169.710], ["M9", 150.910, 171.710], ["M9", 150.910, 173.710],
    ["M9", 38.410, 122.710], ["M9", 38.410, 124.710], ["M9", 38.410, 126.710], ["M9", 38.410, 128.710],
    ["M9", 38.410, 130.710], ["M9", 38.410, 132.710], ["M9", 38.410, 134.710], ["M9", 38.410, 136.710],
    ["M9", 38.410, 138.710], ["M9", 82.160, 122.710], ["M9", 82.160, 124.710], ["M9", 82.160, 126.710],
    ["M9", 82.160, 128.710], ["M9", 82.160, 130.710], ["M9", 82.160, 132.710], ["M9", 82.160, 134.710],
    ["M9", 82.160, 136.710], ["M9", 82.160, 138.710], ["M9", 132.160, 122.710], ["M9", 132.160, 124.710],
    ["M9", 132.160, 126.710], ["M9", 132.160, 128.710], ["M9", 132.160, 130.710], ["M9", 132.160, 132.710],
    ["M9", 132.160, 134.710], ["M9", 132.160, 136.710], ["M9", 132.160, 138.710], ["M9", 175.910, 122.710],
    ["M9", 175.910, 124.710], ["M9", 175.910, 126.710], ["M9", 175.910, 128.710], ["M9", 175.910, 130.710],
    ["M9", 175.910, 132.710], ["M9", 175.910, 134.710], ["M9", 175.910, 136.710], ["M9", 175.910, 138.710],
    ["M9", 13.410, 87.710], ["M9", 13.410, 89.710], ["M9", 13.410, 91.710], ["M9", 13.410, 93.710],
    ["M9", 13.410, 95.710], ["M9", 13.410, 97.710], ["M9", 13.410, 99.710], ["M9", 13.410, 101.710],
    ["M9", 13.410, 103.710], ["M9", 57.160, 87.710], ["M9", 57.160, 89.710], ["M9", 57.160, 91.710],
    ["M9", 57.160, 93.710], ["M9", 57.160, 95.710], ["M9", 57.160, 97.710], ["M9", 57.160, 99.710],
    ["M9", 57.160, 101.710], ["M9", 57.160, 103.710], ["M9", 107.160, 87.710], ["M9", 107.160, 89.710],
    ["M9", 107.160, 91.710], ["M9", 107.160, 93.710], ["M9", 107.160, 95.710], ["M9", 107.160, 97.710],
    ["M9", 107.160, 99.710], ["M9", 107.160, 101.710], ["M9", 107.160, 103.710], ["M9", 150.910, 87.710],
    ["M9", 150.910, 89.710], ["M9", 150.910, 91.710], ["M9", 150.910, 93.710], ["M9", 150.910, 95.710],
    ["M9", 150.910, 97.710], ["M9", 150.910, 99.710], ["M9", 150.910, 101.710], ["M9", 150.910, 103.710],
    ["M9", 200.910, 87.710], ["M9", 200.910, 89.710], ["M9", 200.910, 91.710], ["M9", 200.910, 93.710],
    ["M9", 200.910, 95.710], ["M9", 200.910, 97.710], ["M9", 200.910, 99.710], ["M9", 200.910, 101.710],
    ["M9", 200.910, 103.710], ["M9", 244.660, 87.710], ["M9", 244.660, 89.710], ["M9", 244.660, 91.710],
    ["M9", 244.660, 93.710], ["M9", 244.660, 95.710], ["M9", 244.660, 97.710], ["M9", 244.660, 99.710],
    ["M9", 244.660, 101.710], ["M9", 244.660, 103.710], ["M9", 57.160, 52.710], ["M9", 57.160, 54.710],
    ["M9", 57.160, 56.710], ["M9", 57.160, 58.710], ["M9", 57.160, 60.710], ["M9", 57.160, 62.710],
    ["M9", 57.160, 64.710], ["M9", 57.160, 66.710], ["M9", 57.160, 68.710], ["M9", 150.910, 52.710],
    ["M9", 150.910, 54.710], ["M9", 150.910, 56.710], ["M9", 150.910, 58.710], ["M9", 150.910, 60.710],
    ["M9", 150.910, 62.710], ["M9", 150.910, 64.710], ["M9", 150.910, 66.710], ["M9", 150.910, 68.710],
    ["M9", 244.660, 52.710], ["M9", 244.660, 54.710], ["M9", 244.660, 56.710], ["M9", 244.660, 58.710],
    ["M9", 244.660, 60.710], ["M9", 244.660, 62.710], ["M9", 244.660, 64.710], ["M9", 244.660, 66.710],
    ["M9", 244.660, 68.710], ["M9", 13.410, 17.710], ["M9", 13.410, 19.710], ["M9", 13.410, 21.710],
    ["M9", 13.410, 23.710], ["M9", 13.410, 25.710], ["M9", 13.410, 27.710], ["M9", 13.410, 29.710],
    ["M9", 13.410, 31.710], ["M9", 13.410, 33.710], ["M9", 107.160, 17.710], ["M9", 107.160, 19.710],
    ["M9", 107.160, 21.710], ["M9", 107.160, 23.710], ["M9", 107.160, 25.710], ["M9", 107.160, 27.710],
    ["M9", 107.160, 29.710], ["M9", 107.160, 31.710], ["M9", 107.160, 33.710], ["M9", 200.910, 17.710],
    ["M9", 200.910, 19.710], ["M9", 200.910, 21.710], ["M9", 200.910, 23.710], ["M9", 200.910, 25.710],
    ["M9", 200.910, 27.710], ["M9", 200.910, 29.710], ["M9", 200.910, 31.710], ["M9", 200.910, 33.710],
]

# The kit's view of the memory; its behaviour is the project's model.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.sv"]

# The lane partition is the 17 Gsym/s part's, as released.
[[macro]]
name = "eye_lane"
lef = "build/eye_lane/abstract/eye_lane.lef"
gds = "build/eye_lane/final.gds"
lib.SS = "build/eye_lane/abstract/eye_lane_slow.lib"
lib.TT = "build/eye_lane/abstract/eye_lane_typical.lib"
lib.FF = "build/eye_lane/abstract/eye_lane_fast.lib"
lib.WC = "build/eye_lane/abstract/eye_lane_shift_slow.lib"
lib.TC = "build/eye_lane/abstract/eye_lane_shift_typical.lib"
lib.BC = "build/eye_lane/abstract/eye_lane_shift_fast.lib"

# The tester takes 30% of the period outside, in every mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Netlist structure
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
  "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "AXI4-Lite fields that the register file ignores: the two low bits of a word address, the protection bits, and the strobes, because every write writes the whole register"

# Crossings
[[crossing]]
scheme = "other"
from = ["u_arm_unit.window_open"]
reason = "acquisition window, a level of two core cycles or more, synchronized inside each lane partition"

# Resets
# In test mode the reset synchronizers are bypassed, so the resets reach
# every flop straight from the pins there.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes = ["func"]
reason = "reset pins of the lane partitions, each synchronized inside the partition in every domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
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
