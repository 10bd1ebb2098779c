# Lane partition: global route and timing repair on its wires

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Signals on M2 to M6 and clocks on M4 to M6, as the floorplan stored them
file mkdir $::env(RESULTS)/reports
global_route -congestion_report_file $::env(RESULTS)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set report $::env(RESULTS)/reports/global_route.rpt
set file [open $report w]
puts $file "Global route of eye_lane, global-route parasitics"
close $file
report_corner_slack $report

# Repair on the routes
# Only the nets that repair touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_corner_slack $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report report_design_area

write_db $::env(RESULTS)/global_route.odb
write_def $::env(RESULTS)/global_route.def
