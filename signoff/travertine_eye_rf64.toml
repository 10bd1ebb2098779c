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
    ["M9", 16.535, 217.280], ["M9", 16.535, 219.280], ["M9", 16.535, 221.280], ["M9", 16.535, 223.280],
    ["M9", 16.535, 225.280], ["M9", 16.535, 227.280], ["M9", 16.535, 229.280], ["M9", 16.535, 231.280],
    ["M9", 16.535, 233.280], ["M9", 60.285, 217.280], ["M9", 60.285, 219.280], ["M9", 60.285, 221.280],
    ["M9", 60.285, 223.280], ["M9", 60.285, 225.280], ["M9", 60.285, 227.280], ["M9", 60.285, 229.280],
    ["M9", 60.285, 231.280], ["M9", 60.285, 233.280], ["M9", 104.035, 217.280], ["M9", 104.035, 219.280],
    ["M9", 104.035, 221.280], ["M9", 104.035, 223.280], ["M9", 104.035, 225.280], ["M9", 104.035, 227.280],
    ["M9", 104.035, 229.280], ["M9", 104.035, 231.280], ["M9", 104.035, 233.280], ["M9", 154.035, 217.280],
    ["M9", 154.035, 219.280], ["M9", 154.035, 221.280], ["M9", 154.035, 223.280], ["M9", 154.035, 225.280],
    ["M9", 154.035, 227.280], ["M9", 154.035, 229.280], ["M9", 154.035, 231.280], ["M9", 154.035, 233.280],
    ["M9", 35.285, 182.280], ["M9", 35.285, 184.280], ["M9", 35.285, 186.280], ["M9", 35.285, 188.280],
    ["M9", 35.285, 190.280], ["M9", 35.285, 192.280], ["M9", 35.285, 194.280], ["M9", 35.285, 196.280],
    ["M9", 35.285, 198.280], ["M9", 85.285, 182.280], ["M9", 85.285, 184.280], ["M9", 85.285, 186.280],
    ["M9", 85.285, 188.280], ["M9", 85.285, 190.280], ["M9", 85.285, 192.280], ["M9", 85.285, 194.280],
    ["M9", 85.285, 196.280], ["M9", 85.285, 198.280], ["M9", 129.035, 182.280], ["M9", 129.035, 184.280],
    ["M9", 129.035, 186.280], ["M9", 129.035, 188.280], ["M9", 129.035, 190.280], ["M9", 129.035, 192.280],
    ["M9", 129.035, 194.280], ["M9", 129.035, 196.280], ["M9", 129.035, 198.280], ["M9", 179.035, 182.280],
    ["M9", 179.035, 184.280], ["M9", 179.035, 186.280], ["M9", 179.035, 188.280], ["M9", 179.035, 190.280],
    ["M9", 179.035, 192.280], ["M9", 179.035, 194.280], ["M9", 179.035, 196.280], ["M9", 179.035, 198.280],
    ["M9", 16.535, 147.280], ["M9", 16.535, 149.280], ["M9", 16.535, 151.280], ["M9", 16.535, 153.280],
    ["M9", 16.535, 155.280], ["M9", 16.535, 157.280], ["M9", 16.535, 159.280], ["M9", 16.535, 161.280],
    ["M9", 16.535, 163.280], ["M9", 60.285, 147.280], ["M9", 60.285, 149.280], ["M9", 60.285, 151.280],
    ["M9", 60.285, 153.280], ["M9", 60.285, 155.280], ["M9", 60.285, 157.280], ["M9", 60.285, 159.280],
    ["M9", 60.285, 161.280], ["M9", 60.285, 163.280], ["M9", 104.035, 147.280], ["M9", 104.035, 149.280],
    ["M9", 104.035, 151.280], ["M9", 104.035, 153.280], ["M9", 104.035, 155.280], ["M9", 104.035, 157.280],
    ["M9", 104.035, 159.280], ["M9", 104.035, 161.280], ["M9", 104.035, 163.280], ["M9", 154.035, 147.280],
    ["M9", 154.035, 149.280], ["M9", 154.035, 151.280], ["M9", 154.035, 153.280], ["M9", 154.035, 155.280],
    ["M9", 154.035, 157.280], ["M9", 154.035, 159.280], ["M9", 154.035, 161.280], ["M9", 154.035, 163.280],
    ["M9", 35.285, 112.280], ["M9", 35.285, 114.280], ["M9", 35.285, 116.280], ["M9", 35.285, 118.280],
    ["M9", 35.285, 120.280], ["M9", 35.285, 122.280], ["M9", 35.285, 124.280], ["M9", 35.285, 126.280],
    ["M9", 35.285, 128.280], ["M9", 85.285, 112.280], ["M9", 85.285, 114.280], ["M9", 85.285, 116.280],
    ["M9", 85.285, 118.280], ["M9", 85.285, 120.280], ["M9", 85.285, 122.280], ["M9", 85.285, 124.280],
    ["M9", 85.285, 126.280], ["M9", 85.285, 128.280], ["M9", 129.035, 112.280], ["M9", 129.035, 114.280],
    ["M9", 129.035, 116.280], ["M9", 129.035, 118.280], ["M9", 129.035, 120.280], ["M9", 129.035, 122.280],
    ["M9", 129.035, 124.280], ["M9", 129.035, 126.280], ["M9", 129.035, 128.280], ["M9", 179.035, 112.280],
    ["M9", 179.035, 114.280], ["M9", 179.035, 116.280], ["M9", 179.035, 118.280], ["M9", 179.035, 120.280],
    ["M9", 179.035, 122.280], ["M9", 179.035, 124.280], ["M9", 179.035, 126.280], ["M9", 179.035, 128.280],
    ["M9", 222.785, 112.280], ["M9", 222.785, 114.280], ["M9", 222.785, 116.280], ["M9", 222.785, 118.280],
    ["M9", 222.785, 120.280], ["M9", 222.785, 122.280], ["M9", 222.785, 124.280], ["M9", 222.785, 126.280],
    ["M9", 222.785, 128.280], ["M9", 266.535, 112.280], ["M9", 266.535, 114.280], ["M9", 266.535, 116.280],
    ["M9", 266.535, 118.280], ["M9", 266.535, 120.280], ["M9", 266.535, 122.280], ["M9", 266.535, 124.280],
    ["M9", 266.535, 126.280], ["M9", 266.535, 128.280], ["M9", 16.535, 77.280], ["M9", 16.535, 79.280],
    ["M9", 16.535, 81.280], ["M9", 16.535, 83.280], ["M9", 16.535, 85.280], ["M9", 16.535, 87.280],
    ["M9", 16.535, 89.280], ["M9", 16.535, 91.280], ["M9", 16.535, 93.280], ["M9", 60.285, 77.280],
    ["M9", 60.285, 79.280], ["M9", 60.285, 81.280], ["M9", 60.285, 83.280], ["M9", 60.285, 85.280],
    ["M9", 60.285, 87.280], ["M9", 60.285, 89.280], ["M9", 60.285, 91.280], ["M9", 60.285, 93.280],
    ["M9", 104.035, 77.280], ["M9", 104.035, 79.280], ["M9", 104.035, 81.280], ["M9", 104.035, 83.280],
    ["M9", 104.035, 85.280], ["M9", 104.035, 87.280], ["M9", 104.035, 89.280], ["M9", 104.035, 91.280],
    ["M9", 104.035, 93.280], ["M9", 154.035, 77.280], ["M9", 154.035, 79.280], ["M9", 154.035, 81.280],
    ["M9", 154.035, 83.280], ["M9", 154.035, 85.280], ["M9", 154.035, 87.280], ["M9", 154.035, 89.280],
    ["M9", 154.035, 91.280], ["M9", 154.035, 93.280], ["M9", 197.785, 77.280], ["M9", 197.785, 79.280],
    ["M9", 197.785, 81.280], ["M9", 197.785, 83.280], ["M9", 197.785, 85.280], ["M9", 197.785, 87.280],
    ["M9", 197.785, 89.280], ["M9", 197.785, 91.280], ["M9", 197.785, 93.280], ["M9", 247.785, 77.280],
    ["M9", 247.785, 79.280], ["M9", 247.785, 81.280], ["M9", 247.785, 83.280], ["M9", 247.785, 85.280],
    ["M9", 247.785, 87.280], ["M9", 247.785, 89.280], ["M9", 247.785, 91.280], ["M9", 247.785, 93.280],
    ["M9", 60.285, 42.280], ["M9", 60.285, 44.280], ["M9", 60.285, 46.280], ["M9", 60.285, 48.280],
    ["M9", 60.285, 50.280], ["M9", 60.285, 52.280], ["M9", 60.285, 54.280], ["M9", 60.285, 56.280],
    ["M9", 60.285, 58.280], ["M9", 154.035, 42.280], ["M9", 154.035, 44.280], ["M9", 154.035, 46.280],
    ["M9", 154.035, 48.280], ["M9", 154.035, 50.280], ["M9", 154.035, 52.280], ["M9", 154.035, 54.280],
    ["M9", 154.035, 56.280], ["M9", 154.035, 58.280], ["M9", 247.785, 42.280], ["M9", 247.785, 44.280],
    ["M9", 247.785, 46.280], ["M9", 247.785, 48.280], ["M9", 247.785, 50.280], ["M9", 247.785, 52.280],
    ["M9", 247.785, 54.280], ["M9", 247.785, 56.280], ["M9", 247.785, 58.280], ["M9", 16.535, 7.280],
    ["M9", 16.535, 9.280], ["M9", 16.535, 11.280], ["M9", 16.535, 13.280], ["M9", 16.535, 15.280],
    ["M9", 16.535, 17.280], ["M9", 16.535, 19.280], ["M9", 16.535, 21.280], ["M9", 16.535, 23.280],
    ["M9", 104.035, 7.280], ["M9", 104.035, 9.280], ["M9", 104.035, 11.280], ["M9", 104.035, 13.280],
    ["M9", 104.035, 15.280], ["M9", 104.035, 17.280], ["M9", 104.035, 19.280], ["M9", 104.035, 21.280],
    ["M9", 104.035, 23.280], ["M9", 197.785, 7.280], ["M9", 197.785, 9.280], ["M9", 197.785, 11.280],
    ["M9", 197.785, 13.280], ["M9", 197.785, 15.280], ["M9", 197.785, 17.280], ["M9", 197.785, 19.280],
    ["M9", 197.785, 21.280], ["M9", 197.785, 23.280],
]
sources.VSS = [
    ["M9", 38.410, 217.280], ["M9", 38.410, 219.280], ["M9", 38.410, 221.280], ["M9", 38.410, 223.280],
    ["M9", 38.410, 225.280], ["M9", 38.410, 227.280], ["M9", 38.410, 229.280], ["M9", 38.410, 231.280],
    ["M9", 38.410, 233.280], ["M9", 82.160, 217.280], ["M9", 82.160, 219.280], ["M9", 82.160, 221.280],
    ["M9", 82.160, 223.280], ["M9", 82.160, 225.280], ["M9", 82.160, 227.280], ["M9", 82.160, 229.280],
    ["M9", 82.160, 231.280], ["M9", 82.160, 233.280], ["M9", 132.160, 217.280], ["M9", 132.160, 219.280],
    ["M9", 132.160, 221.280], ["M9", 132.160, 223.280], ["M9", 132.160, 225.280], ["M9", 132.160, 227.280],
    ["M9", 132.160, 229.280], ["M9", 132.160, 231.280], ["M9", 132.160, 233.280], ["M9", 175.910, 217.280],
    ["M9", 175.910, 219.280], ["M9", 175.910, 221.280], ["M9", 175.910, 223.280], ["M9", 175.910, 225.280],
    ["M9", 175.910, 227.280], ["M9", 175.910, 229.280], ["M9", 175.910, 231.280], ["M9", 175.910, 233.280],
    ["M9", 13.410, 182.280], ["M9", 13.410, 184.280], ["M9", 13.410, 186.280], ["M9", 13.410, 188.280],
    ["M9", 13.410, 190.280], ["M9", 13.410, 192.280], ["M9", 13.410, 194.280], ["M9", 13.410, 196.280],
    ["M9", 13.410, 198.280], ["M9", 57.160, 182.280], ["M9", 57.160, 184.280], ["M9", 57.160, 186.280],
    ["M9", 57.160, 188.280], ["M9", 57.160, 190.280], ["M9", 57.160, 192.280], ["M9", 57.160, 194.280],
    ["M9", 57.160, 196.280], ["M9", 57.160, 198.280], ["M9", 107.160, 182.280], ["M9", 107.160, 184.280],
    ["M9", 107.160, 186.280], ["M9", 107.160, 188.280], ["M9", 107.160, 190.280], ["M9", 107.160, 192.280],
    ["M9", 107.160, 194.280], ["M9", 107.160, 196.280], ["M9", 107.160, 198.280], ["M9", 150.910, 182.280],
    ["M9", 150.910, 184.280], ["M9", 150.910, 186.280], ["M9", 150.910, 188.280], ["M9", 150.910, 190.280],
    ["M9", 150.910, 192.280], ["M9", 150.910, 194.280], ["M9", 150.910, 196.280], ["M9", 150.910, 198.280],
    ["M9", 38.410, 147.280], ["M9", 38.410, 149.280], ["M9", 38.410, 151.280], ["M9", 38.410, 153.280],
    ["M9", 38.410, 155.280], ["M9", 38.410, 157.280], ["M9", 38.410, 159.280], ["M9", 38.410, 161.280],
    ["M9", 38.410, 163.280], ["M9", 82.160, 147.280], ["M9", 82.160, 149.280], ["M9", 82.160, 151.280],
    ["M9", 82.160, 153.280], ["M9", 82.160, 155.280], ["M9", 82.160, 157.280], ["M9", 82.160, 159.280],
    ["M9", 82.160, 161.280], ["M9", 82.160, 163.280], ["M9", 132.160, 147.280], ["M9", 132.160, 149.280],
    ["M9", 132.160, 151.280], ["M9", 132.160, 153.280], ["M9", 132.160, 155.280], ["M9", 132.160, 157.280],
    ["M9", 132.160, 159.280], ["M9", 132.160, 161.280], ["M9", 132.160, 163.280], ["M9", 175.910, 147.280],
    ["M9", 175.910, 149.280], ["M9", 175.910, 151.280], ["M9", 175.910, 153.280], ["M9", 175.910, 155.280],
    ["M9", 175.910, 157.280], ["M9", 175.910, 159.280], ["M9", 175.910, 161.280], ["M9", 175.910, 163.280],
    ["M9", 13.410, 112.280], ["M9", 13.410, 114.280], ["M9", 13.410, 116.280], ["M9", 13.410, 118.280],
    ["M9", 13.410, 120.280], ["M9", 13.410, 122.280], ["M9", 13.410, 124.280], ["M9", 13.410, 126.280],
    ["M9", 13.410, 128.280], ["M9", 57.160, 112.280], ["M9", 57.160, 114.280], ["M9", 57.160, 116.280],
    ["M9", 57.160, 118.280], ["M9", 57.160, 120.280], ["M9", 57.160, 122.280], ["M9", 57.160, 124.280],
    ["M9", 57.160, 126.280], ["M9", 57.160, 128.280], ["M9", 107.160, 112.280], ["M9", 107.160, 114.280],
    ["M9", 107.160, 116.280], ["M9", 107.160, 118.280], ["M9", 107.160, 120.280], ["M9", 107.160, 122.280],
    ["M9", 107.160, 124.280], ["M9", 107.160, 126.280], ["M9", 107.160, 128.280], ["M9", 150.910, 112.280],
    ["M9", 150.910, 114.280], ["M9", 150.910, 116.280], ["M9", 150.910, 118.280], ["M9", 150.910, 120.280],
    ["M9", 150.910, 122.280], ["M9", 150.910, 124.280], ["M9", 150.910, 126.280], ["M9", 150.910, 128.280],
    ["M9", 200.910, 112.280], ["M9", 200.910, 114.280], ["M9", 200.910, 116.280], ["M9", 200.910, 118.280],
    ["M9", 200.910, 120.280], ["M9", 200.910, 122.280], ["M9", 200.910, 124.280], ["M9", 200.910, 126.280],
    ["M9", 200.910, 128.280], ["M9", 244.660, 112.280], ["M9", 244.660, 114.280], ["M9", 244.660, 116.280],
    ["M9", 244.660, 118.280], ["M9", 244.660, 120.280], ["M9", 244.660, 122.280], ["M9", 244.660, 124.280],
    ["M9", 244.660, 126.280], ["M9", 244.660, 128.280], ["M9", 38.410, 77.280], ["M9", 38.410, 79.280],
    ["M9", 38.410, 81.280], ["M9", 38.410, 83.280], ["M9", 38.410, 85.280], ["M9", 38.410, 87.280],
    ["M9", 38.410, 89.280], ["M9", 38.410, 91.280], ["M9", 38.410, 93.280], ["M9", 82.160, 77.280],
    ["M9", 82.160, 79.280], ["M9", 82.160, 81.280], ["M9", 82.160, 83.280], ["M9", 82.160, 85.280],
    ["M9", 82.160, 87.280], ["M9", 82.160, 89.280], ["M9", 82.160, 91.280], ["M9", 82.160, 93.280],
    ["M9", 132.160, 77.280], ["M9", 132.160, 79.280], ["M9", 132.160, 81.280], ["M9", 132.160, 83.280],
    ["M9", 132.160, 85.280], ["M9", 132.160, 87.280], ["M9", 132.160, 89.280], ["M9", 132.160, 91.280],
    ["M9", 132.160, 93.280], ["M9", 175.910, 77.280], ["M9", 175.910, 79.280], ["M9", 175.910, 81.280],
    ["M9", 175.910, 83.280], ["M9", 175.910, 85.280], ["M9", 175.910, 87.280], ["M9", 175.910, 89.280],
    ["M9", 175.910, 91.280], ["M9", 175.910, 93.280], ["M9", 219.660, 77.280], ["M9", 219.660, 79.280],
    ["M9", 219.660, 81.280], ["M9", 219.660, 83.280], ["M9", 219.660, 85.280], ["M9", 219.660, 87.280],
    ["M9", 219.660, 89.280], ["M9", 219.660, 91.280], ["M9", 219.660, 93.280], ["M9", 269.660, 77.280],
    ["M9", 269.660, 79.280], ["M9", 269.660, 81.280], ["M9", 269.660, 83.280], ["M9", 269.660, 85.280],
    ["M9", 269.660, 87.280], ["M9", 269.660, 89.280], ["M9", 269.660, 91.280], ["M9", 269.660, 93.280],
    ["M9", 13.410, 42.280], ["M9", 13.410, 44.280], ["M9", 13.410, 46.280], ["M9", 13.410, 48.280],
    ["M9", 13.410, 50.280], ["M9", 13.410, 52.280], ["M9", 13.410, 54.280], ["M9", 13.410, 56.280],
    ["M9", 13.410, 58.280], ["M9", 107.160, 42.280], ["M9", 107.160, 44.280], ["M9", 107.160, 46.280],
    ["M9", 107.160, 48.280], ["M9", 107.160, 50.280], ["M9", 107.160, 52.280], ["M9", 107.160, 54.280],
    ["M9", 107.160, 56.280], ["M9", 107.160, 58.280], ["M9", 200.910, 42.280], ["M9", 200.910, 44.280],
    ["M9", 200.910, 46.280], ["M9", 200.910, 48.280], ["M9", 200.910, 50.280], ["M9", 200.910, 52.280],
    ["M9", 200.910, 54.280], ["M9", 200.910, 56.280], ["M9", 200.910, 58.280], ["M9", 57.160, 7.280],
    ["M9", 57.160, 9.280], ["M9", 57.160, 11.280], ["M9", 57.160, 13.280], ["M9", 57.160, 15.280],
    ["M9", 57.160, 17.280], ["M9", 57.160, 19.280], ["M9", 57.160, 21.280], ["M9", 57.160, 23.280],
    ["M9", 150.910, 7.280], ["M9", 150.910, 9.280], ["M9", 150.910, 11.280], ["M9", 150.910, 13.280],
    ["M9", 150.910, 15.280], ["M9", 150.910, 17.280], ["M9", 150.910, 19.280], ["M9", 150.910, 21.280],
    ["M9", 150.910, 23.280], ["M9", 244.660, 7.280], ["M9", 244.660, 9.280], ["M9", 244.660, 11.280],
    ["M9", 244.660, 13.280], ["M9", 244.660, 15.280], ["M9", 244.660, 17.280], ["M9", 244.660, 19.280],
    ["M9", 244.660, 21.280], ["M9", 244.660, 23.280],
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
