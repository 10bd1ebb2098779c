# Top final database

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
read_db $::env(RESULTS)/route_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

file mkdir $::env(RESULTS)/reports
drt::check_drc -output_file $::env(RESULTS)/reports/final_drc.rpt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef

set ::env(STAGE) final
source $::env(FLOW_DIR)/travertine_eye_report.tcl
source $::env(FLOW_DIR)/travertine_eye_clock_report.tcl
