# Lane partition: fill, detailed route and the router's own checks

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Decap and filler cells
# Every row gap is filled before routing, so the router sees the fill's
# rails and decap cells never land beside finished wires. Each threshold
# flavour has its own implant, so a gap takes fill of its neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Guides for the filled rows, then the detailed routes
global_route
file mkdir $::env(RESULTS)/reports
detailed_route -output_drc $::env(RESULTS)/reports/route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this counts nothing on
# this kit; it stays so that a kit with rules is checked.
set antenna_faults [check_antennas -report_file $::env(RESULTS)/reports/antenna.rpt]
set wiring_faults [check_wiring]
puts "Antenna violations: $antenna_faults, wiring faults: $wiring_faults"

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
