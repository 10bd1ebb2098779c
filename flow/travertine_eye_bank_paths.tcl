# Worst read-increment-write paths of the sixteen banks at one stage, slow corner

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
read_db $::env(RESULTS)/$::env(STAGE).odb
if {$::env(STAGE) in {gpl stitch}} {
  read_sdc $::env(SDC)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set write_registers [get_cells -hierarchical {u_bank_lane*_pos*.s4_word*}]
set read_registers [get_cells -hierarchical {u_bank_lane*_pos*.s3_rdata*}]
set memory_outputs [get_pins -hierarchical {u_bank_lane*_pos*.u_memory.u_macro*/rdata_out*}]
set memory_inputs [get_pins -hierarchical {u_bank_lane*_pos*.u_memory.u_macro*/w*_in* u_bank_lane*_pos*.u_memory.u_macro*/r*_in*}]
foreach {name objects} [list "write registers" $write_registers "read registers" $read_registers \
    "memory outputs" $memory_outputs "memory inputs" $memory_inputs] {
  if {[llength $objects] == 0} {
    error "no $name found"
  }
}

set report $::env(RESULTS)/reports/bank_paths_$::env(STAGE).rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Bank paths of travertine_eye at $::env(STAGE), slow corner (SS), slack in ps\n"
set classes [list \
  "increment loop" [list -from $write_registers -to $write_registers] \
  "memory read" [list -through $memory_outputs -to $read_registers] \
  "memory write" [list -to $memory_inputs]]
foreach {name arguments} $classes {
  set paths [find_timing_paths -scene slow -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
  set slack [get_property [lindex $paths 0] slack]
  set failing [llength [find_timing_paths -scene slow -path_delay max {*}$arguments -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts $file [format "%-16s worst %8.1f   failing endpoints %d" $name $slack $failing]
}
with_output_to_variable text [list report_checks -scene slow -path_delay max \
  -from $write_registers -to $write_registers -fields {fanout cap} -digits 1]
puts $file $text
close $file
puts [exec cat $report]
