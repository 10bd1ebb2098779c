# Partition views for the top: abstract LEF and one mode's timing model at one corner

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/final.odb

# The views are written without input drivers, because the timing model
# would fold the clock port's driver into every arc and flatter the top's hold.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
read_spef $::env(RESULTS)/final.spef

# The functional models keep their first names, and the shift mode's carry
# the mode's name.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set model eye_lane_[expr {$mode eq "func" ? "" : "${mode}_"}]$::env(CORNER)
set abstract_dir $::env(RESULTS)/abstract
file mkdir $abstract_dir
# The top's layout stages read the functional models as written up to
# release 1.0, with every arc propagated, so that the release's top layout
# stands as signed off. Its sign-off, flat comparison and hand-off views read
# the models below.
if {$mode eq "func"} {
  file mkdir $abstract_dir/layout
  write_timing_model -library_name $model $abstract_dir/layout/$model.lib
}
# Asynchronous inputs get setup arcs without clock insertion (datapath_arcs.tcl).
source $::env(FLOW_DIR)/datapath_arcs.tcl
write_model_with_datapath_arcs $model $abstract_dir/$model.lib [datapath_pins eye_lane $mode]
if {$mode eq "func" && $::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/eye_lane.lef
}
