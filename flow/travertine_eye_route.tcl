# Top routing, signals on M2 to M7

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
source $::env(FLOW_DIR)/travertine_eye_fences.tcl
read_db $::env(RESULTS)/shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_case_analysis [get_ports scan_en]

# The supply grid holds M7 and above over the whole L, so signals keep to M7
# at most and lose a quarter of each layer to the grid's vias and straps.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $::env(RESULTS)/reports
global_route -congestion_report_file $::env(RESULTS)/reports/congestion.rpt

# Repair on the global routes, then the routes are updated where cells moved
# Only timing is repaired here. repair_design on the global routes buffered
# 5,800 nets that run over the memories against switching neighbours, which
# no limit asks for, and the buffers crowded the channels.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
join_fences
detailed_placement
global_route -end_incremental

write_db $::env(RESULTS)/global_route.odb
write_def $::env(RESULTS)/global_route.def
set ::env(STAGE) global_route
source $::env(FLOW_DIR)/travertine_eye_report.tcl

set threads [expr {[info exists ::env(PNR_ROUTE_THREADS)] ? $::env(PNR_ROUTE_THREADS) : 4}]
set_thread_count $threads
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(RESULTS)/reports/route_drc.rpt
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
