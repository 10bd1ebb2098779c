# Top timing repair behind the clock tree

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
read_db $::env(RESULTS)/clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_case_analysis [get_ports scan_en]

# Setup at the slow corner, then hold at both. The memories' inputs ask for
# about 50 ps of hold at every corner, which takes most of the hold cells.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/repair.odb
write_def $::env(RESULTS)/repair.def
set ::env(STAGE) repair
source $::env(FLOW_DIR)/travertine_eye_report.tcl
