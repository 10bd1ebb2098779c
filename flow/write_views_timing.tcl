# Timing view of one level in one mode at one corner

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/final.odb
set design [[ord::get_db_block] getName]

# The constraints are read without input drivers, because the model would
# count the clock port's driving cell into every arc and flatter hold at the
# next level up.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
set_propagated_clock [all_clocks]

read_spef $::env(RESULTS)/final.spef

set code [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set name ${design}_$::env(SIGNOFF_MODE)_$code
file mkdir $::env(VIEWS)
# Asynchronous inputs get setup arcs without clock insertion, as in the
# partition's sign-off models (datapath_arcs.tcl).
source $::env(FLOW_DIR)/datapath_arcs.tcl
write_model_with_datapath_arcs $name $::env(VIEWS)/$name.lib [datapath_pins $design $::env(SIGNOFF_MODE)]
