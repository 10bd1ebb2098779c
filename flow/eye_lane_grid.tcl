# Lane partition power grid, M1 to M6, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, upright M5 straps, flat M6 straps as pins
# The M6 straps are the partition's supply pins. The top crosses them with
# its M7 straps, so their pitch only has to suit the partition's own drop.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen
