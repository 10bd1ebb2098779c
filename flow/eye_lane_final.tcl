# Lane partition: final database, netlist, parasitics and timing at both corners

source $::env(FLOW_DIR)/corners.tcl

read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef

set report $::env(RESULTS)/reports/final.rpt
set file [open $report w]
puts $file "Routed eye_lane, extracted parasitics"
close $file
report_corner_slack $report
foreach corner {slow fast} {
  tee -quiet -append -file $report "report_clock_latency -corner $corner -digits 1"
  tee -quiet -append -file $report "report_clock_skew -corner $corner -digits 1"
}
set phase_ports [get_ports phase_code[*]]
tee -quiet -append -file $report [list report_checks -to $phase_ports -corner slow -format full_clock_expanded -digits 1]
tee -quiet -append -file $report {report_checks -path_delay max -corner slow -group_path_count 3 -digits 1}
tee -quiet -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -digits 1}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report report_design_area
