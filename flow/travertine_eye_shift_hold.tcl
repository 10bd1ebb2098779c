# Top hold repair in the shift mode

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
source $::env(FLOW_DIR)/travertine_eye_fences.tcl
read_db $::env(RESULTS)/repair.odb
set ::clock_tree_built 1

# The functional constraints leave the resets' hold to their synchronizers,
# but in shift mode the tester drives the resets like any input, so their
# paths into the first stages have a hold check of their own. Only hold is
# repaired here: every shift path's setup has most of the 10 ns period. The
# margin is 20 ps, since a margin of 5 ps on placement wires left the core
# reset's first stage 5 ps short once the routes were extracted.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

estimate_parasitics -placement
repair_timing -hold -hold_margin 20
join_fences
detailed_placement
check_placement

write_db $::env(RESULTS)/shift_hold.odb
write_def $::env(RESULTS)/shift_hold.def
