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

# Drop is judged from bumps 50 um apart on each rail, each a 16 um pad on
# its nearest M9 strap, as the grid script writes them.
[power]
sources.VDD = [
    ["M9", 22.785, 30.850], ["M9", 22.785, 32.850], ["M9", 22.785, 34.850], ["M9", 22.785, 36.850],
    ["M9", 22.785, 38.850], ["M9", 22.785, 40.850], ["M9", 22.785, 42.850], ["M9", 22.785, 44.850],
    ["M9", 22.785, 46.850], ["M9", 22.785, 80.850], ["M9", 22.785, 82.850], ["M9", 22.785, 84.850],
    ["M9", 22.785, 86.850], ["M9", 22.785, 88.850], ["M9", 22.785, 90.850], ["M9", 22.785, 92.850],
    ["M9", 22.785, 94.850], ["M9", 22.785, 96.850], ["M9", 22.785, 130.850], ["M9", 22.785, 132.850],
    ["M9", 22.785, 134.850], ["M9", 22.785, 136.850], ["M9", 22.785, 138.850], ["M9", 22.785, 140.850],
    ["M9", 22.785, 142.850], ["M9", 22.785, 144.850], ["M9", 22.785, 146.850], ["M9", 22.785, 180.850],
    ["M9", 22.785, 182.850], ["M9", 22.785, 184.850], ["M9", 22.785, 186.850], ["M9", 22.785, 188.850],
    ["M9", 22.785, 190.850], ["M9", 22.785, 192.850], ["M9", 22.785, 194.850], ["M9", 22.785, 196.850],
    ["M9", 72.785, 30.850], ["M9", 72.785, 32.850], ["M9", 72.785, 34.850], ["M9", 72.785, 36.850],
    ["M9", 72.785, 38.850], ["M9", 72.785, 40.850], ["M9", 72.785, 42.850], ["M9", 72.785, 44.850],
    ["M9", 72.785, 46.850], ["M9", 72.785, 80.850], ["M9", 72.785, 82.850], ["M9", 72.785, 84.850],
    ["M9", 72.785, 86.850], ["M9", 72.785, 88.850], ["M9", 72.785, 90.850], ["M9", 72.785, 92.850],
    ["M9", 72.785, 94.850], ["M9", 72.785, 96.850], ["M9", 72.785, 130.850], ["M9", 72.785, 132.850],
    ["M9", 72.785, 134.850], ["M9", 72.785, 136.850], ["M9", 72.785, 138.850], ["M9", 72.785, 140.850],
    ["M9", 72.785, 142.850], ["M9", 72.785, 144.850], ["M9", 72.785, 146.850], ["M9", 72.785, 180.850],
    ["M9", 72.785, 182.850], ["M9", 72.785, 184.850], ["M9", 72.785, 186.850], ["M9", 72.785, 188.850],
    ["M9", 72.785, 190.850], ["M9", 72.785, 192.850], ["M9", 72.785, 194.850], ["M9", 72.785, 196.850],
    ["M9", 122.785, 30.850], ["M9", 122.785, 32.850], ["M9", 122.785, 34.850], ["M9", 122.785, 36.850],
    ["M9", 122.785, 38.850], ["M9", 122.785, 40.850], ["M9", 122.785, 42.850], ["M9", 122.785, 44.850],
    ["M9", 122.785, 46.850], ["M9", 122.785, 80.850], ["M9", 122.785, 82.850], ["M9", 122.785, 84.850],
    ["M9", 122.785, 86.850], ["M9", 122.785, 88.850], ["M9", 122.785, 90.850], ["M9", 122.785, 92.850],
    ["M9", 122.785, 94.850], ["M9", 122.785, 96.850], ["M9", 122.785, 130.850], ["M9", 122.785, 132.850],
    ["M9", 122.785, 134.850], ["M9", 122.785, 136.850], ["M9", 122.785, 138.850], ["M9", 122.785, 140.850],
    ["M9", 122.785, 142.850], ["M9", 122.785, 144.850], ["M9", 122.785, 146.850], ["M9", 122.785, 180.850],
    ["M9", 122.785, 182.850], ["M9", 122.785, 184.850], ["M9", 122.785, 186.850], ["M9", 122.785, 188.850],
    ["M9", 122.785, 190.850], ["M9", 122.785, 192.850], ["M9", 122.785, 194.850], ["M9", 122.785, 196.850],
    ["M9", 172.785, 30.850], ["M9", 172.785, 32.850], ["M9", 172.785, 34.850], ["M9", 172.785, 36.850],
    ["M9", 172.785, 38.850], ["M9", 172.785, 40.850], ["M9", 172.785, 42.850], ["M9", 172.785, 44.850],
    ["M9", 172.785, 46.850], ["M9", 172.785, 80.850], ["M9", 172.785, 82.850], ["M9", 172.785, 84.850],
    ["M9", 172.785, 86.850], ["M9", 172.785, 88.850], ["M9", 172.785, 90.850], ["M9", 172.785, 92.850],
    ["M9", 172.785, 94.850], ["M9", 172.785, 96.850], ["M9", 172.785, 130.850], ["M9", 172.785, 132.850],
    ["M9", 172.785, 134.850], ["M9", 172.785, 136.850], ["M9", 172.785, 138.850], ["M9", 172.785, 140.850],
    ["M9", 172.785, 142.850], ["M9", 172.785, 144.850], ["M9", 172.785, 146.850], ["M9", 172.785, 180.850],
    ["M9", 172.785, 182.850], ["M9", 172.785, 184.850], ["M9", 172.785, 186.850], ["M9", 172.785, 188.850],
    ["M9", 172.785, 190.850], ["M9", 172.785, 192.850], ["M9", 172.785, 194.850], ["M9", 172.785, 196.850],
    ["M9", 222.785, 30.850], ["M9", 222.785, 32.850], ["M9", 222.785, 34.850], ["M9", 222.785, 36.850],
    ["M9", 222.785, 38.850], ["M9", 222.785, 40.850], ["M9", 222.785, 42.850], ["M9", 222.785, 44.850],
    ["M9", 222.785, 46.850], ["M9", 222.785, 80.850], ["M9", 222.785, 82.850], ["M9", 222.785, 84.850],
    ["M9", 222.785, 86.850], ["M9", 222.785, 88.850], ["M9", 222.785, 90.850], ["M9", 222.785, 92.850],
    ["M9", 222.785, 94.850], ["M9", 222.785, 96.850], ["M9", 272.785, 30.850], ["M9", 272.785, 32.850],
    ["M9", 272.785, 34.850], ["M9", 272.785, 36.850], ["M9", 272.785, 38.850], ["M9", 272.785, 40.850],
    ["M9", 272.785, 42.850], ["M9", 272.785, 44.850], ["M9", 272.785, 46.850], ["M9", 272.785, 80.850],
    ["M9", 272.785, 82.850], ["M9", 272.785, 84.850], ["M9", 272.785, 86.850], ["M9", 272.785, 88.850],
    ["M9", 272.785, 90.850], ["M9", 272.785, 92.850], ["M9", 272.785, 94.850], ["M9", 272.785, 96.850],
]
sources.VSS = [
    ["M9", 19.660, 30.850], ["M9", 19.660, 32.850], ["M9", 19.660, 34.850], ["M9", 19.660, 36.850],
    ["M9", 19.660, 38.850], ["M9", 19.660, 40.850], ["M9", 19.660, 42.850], ["M9", 19.660, 44.850],
    ["M9", 19.660, 46.850], ["M9", 19.660, 80.850], ["M9", 19.660, 82.850], ["M9", 19.660, 84.850],
    ["M9", 19.660, 86.850], ["M9", 19.660, 88.850], ["M9", 19.660, 90.850], ["M9", 19.660, 92.850],
    ["M9", 19.660, 94.850], ["M9", 19.660, 96.850], ["M9", 19.660, 130.850], ["M9", 19.660, 132.850],
    ["M9", 19.660, 134.850], ["M9", 19.660, 136.850], ["M9", 19.660, 138.850], ["M9", 19.660, 140.850],
    ["M9", 19.660, 142.850], ["M9", 19.660, 144.850], ["M9", 19.660, 146.850], ["M9", 19.660, 180.850],
    ["M9", 19.660, 182.850], ["M9", 19.660, 184.850], ["M9", 19.660, 186.850], ["M9", 19.660, 188.850],
    ["M9", 19.660, 190.850], ["M9", 19.660, 192.850], ["M9", 19.660, 194.850], ["M9", 19.660, 196.850],
    ["M9", 69.660, 30.850], ["M9", 69.660, 32.850], ["M9", 69.660, 34.850], ["M9", 69.660, 36.850],
    ["M9", 69.660, 38.850], ["M9", 69.660, 40.850], ["M9", 69.660, 42.850], ["M9", 69.660, 44.850],
    ["M9", 69.660, 46.850], ["M9", 69.660, 80.850], ["M9", 69.660, 82.850], ["M9", 69.660, 84.850],
    ["M9", 69.660, 86.850], ["M9", 69.660, 88.850], ["M9", 69.660, 90.850], ["M9", 69.660, 92.850],
    ["M9", 69.660, 94.850], ["M9", 69.660, 96.850], ["M9", 69.660, 130.850], ["M9", 69.660, 132.850],
    ["M9", 69.660, 134.850], ["M9", 69.660, 136.850], ["M9", 69.660, 138.850], ["M9", 69.660, 140.850],
    ["M9", 69.660, 142.850], ["M9", 69.660, 144.850], ["M9", 69.660, 146.850], ["M9", 69.660, 180.850],
    ["M9", 69.660, 182.850], ["M9", 69.660, 184.850], ["M9", 69.660, 186.850], ["M9", 69.660, 188.850],
    ["M9", 69.660, 190.850], ["M9", 69.660, 192.850], ["M9", 69.660, 194.850], ["M9", 69.660, 196.850],
    ["M9", 119.660, 30.850], ["M9", 119.660, 32.850], ["M9", 119.660, 34.850], ["M9", 119.660, 36.850],
    ["M9", 119.660, 38.850], ["M9", 119.660, 40.850], ["M9", 119.660, 42.850], ["M9", 119.660, 44.850],
    ["M9", 119.660, 46.850], ["M9", 119.660, 80.850], ["M9", 119.660, 82.850], ["M9", 119.660, 84.850],
    ["M9", 119.660, 86.850], ["M9", 119.660, 88.850], ["M9", 119.660, 90.850], ["M9", 119.660, 92.850],
    ["M9", 119.660, 94.850], ["M9", 119.660, 96.850], ["M9", 119.660, 130.850], ["M9", 119.660, 132.850],
    ["M9", 119.660, 134.850], ["M9", 119.660, 136.850], ["M9", 119.660, 138.850], ["M9", 119.660, 140.850],
    ["M9", 119.660, 142.850], ["M9", 119.660, 144.850], ["M9", 119.660, 146.850], ["M9", 119.660, 180.850],
    ["M9", 119.660, 182.850], ["M9", 119.660, 184.850], ["M9", 119.660, 186.850], ["M9", 119.660, 188.850],
    ["M9", 119.660, 190.850], ["M9", 119.660, 192.850], ["M9", 119.660, 194.850], ["M9", 119.660, 196.850],
    ["M9", 169.660, 30.850], ["M9", 169.660, 32.850], ["M9", 169.660, 34.850], ["M9", 169.660, 36.850],
    ["M9", 169.660, 38.850], ["M9", 169.660, 40.850], ["M9", 169.660, 42.850], ["M9", 169.660, 44.850],
    ["M9", 169.660, 46.850], ["M9", 169.660, 80.850], ["M9", 169.660, 82.850], ["M9", 169.660, 84.850],
    ["M9", 169.660, 86.850], ["M9", 169.660, 88.850], ["M9", 169.660, 90.850], ["M9", 169.660, 92.850],
    ["M9", 169.660, 94.850], ["M9", 169.660, 96.850], ["M9", 169.660, 130.850], ["M9", 169.660, 132.850],
    ["M9", 169.660, 134.850], ["M9", 169.660, 136.850], ["M9", 169.660, 138.850], ["M9", 169.660, 140.850],
    ["M9", 169.660, 142.850], ["M9", 169.660, 144.850], ["M9", 169.660, 146.850], ["M9", 169.660, 180.850],
    ["M9", 169.660, 182.850], ["M9", 169.660, 184.850], ["M9", 169.660, 186.850], ["M9", 169.660, 188.850],
    ["M9", 169.660, 190.850], ["M9", 169.660, 192.850], ["M9", 169.660, 194.850], ["M9", 169.660, 196.850],
    ["M9", 219.660, 30.850], ["M9", 219.660, 32.850], ["M9", 219.660, 34.850], ["M9", 219.660, 36.850],
    ["M9", 219.660, 38.850], ["M9", 219.660, 40.850], ["M9", 219.660, 42.850], ["M9", 219.660, 44.850],
    ["M9", 219.660, 46.850], ["M9", 219.660, 80.850], ["M9", 219.660, 82.850], ["M9", 219.660, 84.850],
    ["M9", 219.660, 86.850], ["M9", 219.660, 88.850], ["M9", 219.660, 90.850], ["M9", 219.660, 92.850],
    ["M9", 219.660, 94.850], ["M9", 219.660, 96.850], ["M9", 269.660, 30.850], ["M9", 269.660, 32.850],
    ["M9", 269.660, 34.850], ["M9", 269.660, 36.850], ["M9", 269.660, 38.850], ["M9", 269.660, 40.850],
    ["M9", 269.660, 42.850], ["M9", 269.660, 44.850], ["M9", 269.660, 46.850], ["M9", 269.660, 80.850],
    ["M9", 269.660, 82.850], ["M9", 269.660, 84.850], ["M9", 269.660, 86.850], ["M9", 269.660, 88.850],
    ["M9", 269.660, 90.850], ["M9", 269.660, 92.850], ["M9", 269.660, 94.850], ["M9", 269.660, 96.850],
]

# The kit's view of the memory; its behaviour is the project's model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[macro]]
name = "eye_lane"
lef = "build/eye_lane/abstract/eye_lane.lef"
gds = "build/eye_lane/final.gds"
lib = { slow = "build/eye_lane/abstract/eye_lane_slow.lib", typical = "build/eye_lane/abstract/eye_lane_typical.lib", fast = "build/eye_lane/abstract/eye_lane_fast.lib" }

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
