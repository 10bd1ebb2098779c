# Slow-corner timing and area of a saved stage

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(STAGE).odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(RESULTS)/reports
set report $::env(RESULTS)/reports/$::env(STAGE).rpt
set file [open $report w]
puts $file "$::env(STAGE) of [[ord::get_db_block] getName], SS 0.63 V 100 C, ideal clocks, placement parasitics"
close $file

# Slack by clock
# Paths under set_max_delay count for the clock of their endpoint.
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_full_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
}
set file [open $report a]
puts $file "\nWorst setup slack by clock (ps)"
dict for {clock slack} $worst {
  set period [get_property [get_clocks $clock] period]
  puts $file [format "  %-10s %8.1f   period %7.2f   %5.1f%% of period" \
    $clock $slack $period [expr {100.0 * $slack / $period}]]
}
close $file
foreach command {
  report_wns
  report_tns
  {report_worst_slack -max}
  {report_worst_slack -min}
  report_design_area
  {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -quiet -append -file $report $command
}
puts "Wrote $report"
