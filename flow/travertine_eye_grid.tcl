# Top power grid: rails and M5/M6 over the top's rows, M7 to M9 over everything

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Core grid
# M5 and M6 serve the top's own rows and stop at the partitions, whose M6
# straps are their supply pins. M7 runs over the whole L and picks those up,
# and M8 and M9 carry the current in from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 8.640 -offset 2.160
# M8 and M9 carry no signals, so their straps stand 6.25 um apart for each
# rail. At 25 um the current spreading from each bump along the thin M9
# dropped 14.7%, and at 12.5 um 3.3%.
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.525 -pitch 6.250 -offset 5.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.525 -pitch 6.250 -offset 5.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock vias between M6 and M7, and between M8 and M9, break the cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins under the top's M7 straps
define_pdn_grid -name lanes -macro -cells eye_lane -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Memories: their M4 bars under the M5 straps
define_pdn_grid -name memories -macro -cells $memory_name -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Bump points
source $::env(FLOW_DIR)/travertine_eye_bumps.tcl
