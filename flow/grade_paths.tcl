# Worst setup paths of one level at one saved stage, by class, slow corner
#
# LEVEL is eye_lane or travertine_eye, STAGE the saved database (such as
# global_route), RESULTS the level's build folder. Each class is a set of
# report_checks arguments; a path can fall in more than one class, and the
# last row covers every path. A class that matches no object stops the run.

set level $::env(LEVEL)
set stage $::env(STAGE)
if {$level eq "eye_lane"} {
  source $::env(FLOW_DIR)/corners.tcl
} else {
  source $::env(FLOW_DIR)/travertine_eye_corners.tcl
}
read_db $::env(RESULTS)/$stage.odb
if {$stage in {place global_place gpl stitch}} {
  read_sdc $::env(SDC)
  set parasitics placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set parasitics [expr {$stage in {global_route route final} ? "global_routing" : "placement"}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
  global_route -end_incremental
}
estimate_parasitics -$parasitics

proc objects {kind patterns} {
  set found [get_$kind -quiet $patterns]
  if {[llength $found] == 0} {
    error "no $kind match $patterns"
  }
  return $found
}

if {$level eq "eye_lane"} {
  set classes [list \
    "DFE decision chain" [list -to [objects cells {u_dfe.*}]] \
    "FFE" [list -to [objects cells {u_ffe.*}]] \
    "timing recovery" [list -to [objects cells {u_ted.* u_loop.*}]] \
    "elastic buffer" [list -to [objects cells {u_buffer.*}]] \
    "settings crossing" [list -to [objects cells {u_settings.*}]] \
    "partition inputs" [list -from [all_inputs]] \
    "partition outputs" [list -to [all_outputs]] \
    "all" {}]
} else {
  set write_registers [objects cells {u_bank_lane*_pos*.s4_word*}]
  set read_registers [objects cells {u_bank_lane*_pos*.s3_rdata*}]
  set memory_outputs [objects pins {u_bank_lane*_pos*.u_memory.u_macro*/rdata_out*}]
  set memory_inputs [objects pins {u_bank_lane*_pos*.u_memory.u_macro*/w*_in* u_bank_lane*_pos*.u_memory.u_macro*/r*_in*}]
  set lane_pins [objects pins {u_lane*/*}]
  set classes [list \
    "increment loops" [list -from $write_registers -to $write_registers] \
    "memory read" [list -through $memory_outputs -to $read_registers] \
    "memory write" [list -to $memory_inputs] \
    "partition boundary" [list -through $lane_pins] \
    "cfg_clk and AXI" [list -to [get_clocks cfg_clk]] \
    "all" {}]
}

set report $::env(RESULTS)/reports/grade_paths_$stage.rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Setup paths of $level at $stage by class, slow corner (SS), $parasitics parasitics, slack in ps"
puts $file [format "%-20s %9s %18s" class worst "failing endpoints"]
set worst_paths {}
foreach {name arguments} $classes {
  set paths [find_timing_paths -corner slow -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "class $name has no path"
  }
  set slack [get_property [lindex $paths 0] slack]
  set failing [llength [find_timing_paths -corner slow -path_delay max {*}$arguments -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts $file [format "%-20s %9.1f %18d" $name $slack $failing]
  lappend worst_paths $name $arguments
}
foreach {name arguments} $worst_paths {
  with_output_to_variable text [list report_checks -corner slow -path_delay max {*}$arguments \
    -fields {fanout cap} -digits 1]
  puts $file "\n== $name\n$text"
}
close $file
puts [exec head -n 12 $report]
