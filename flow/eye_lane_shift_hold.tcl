# Lane partition: hold repair in the shift mode, on the global routes

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/global_route.odb
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The functional stages never see the shift mode's own paths, such as a
# reset that the tester drives straight into the other domain's flops. Its
# setup has 10 ns, so only hold needs a look here.
estimate_parasitics -global_routing
file mkdir $::env(RESULTS)/reports
set report $::env(RESULTS)/reports/shift_hold.rpt
set file [open $report w]
puts $file "Shift mode of eye_lane, global-route parasitics"
close $file
report_corner_slack $report

global_route -start_incremental
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_corner_slack $report

write_db $::env(RESULTS)/shift_hold.odb
write_def $::env(RESULTS)/shift_hold.def
