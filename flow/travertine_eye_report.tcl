# Top timing and cells of a stage

file mkdir $::env(RESULTS)/reports
set report $::env(RESULTS)/reports/$::env(STAGE).rpt
set file [open $report w]
puts $file "$::env(STAGE) of travertine_eye, propagated clocks"
puts $file [format "\n%-8s %12s %12s" corner "setup WNS" "hold WNS"]
foreach scene {slow fast} {
  set line [format "%-8s" $scene]
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %12.1f" $worst]
  }
  puts $file $line
}
close $file
tee -quiet -append -file $report {report_tns -digits 1}
tee -quiet -append -file $report {report_tns -min -digits 1}
set file [open $report a]

# Cells by kind and threshold voltage
set block [ord::get_db_block]
set counts {cells 0 slvt 0 buffers 0 clock 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  dict incr counts cells
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[regexp {^(BUF|INV)} [$master getName]]} {
    dict incr counts buffers
  }
  if {[regexp {^(clkbuf|core_clk|cfg_clk|lane[0-3]_clk|u_lane[0-3]_core_clk|u_bank.*_clk$)} [$inst getName]]} {
    dict incr counts clock
  }
}
puts $file [format "\ncells %d, of them %d buffers and inverters (%d in clock trees), SLVT %.1f%%" \
  [dict get $counts cells] [dict get $counts buffers] [dict get $counts clock] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $file

foreach command {
  report_design_area
  {report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scene fast -group_path_count 3 -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -quiet -append -file $report $command
}
puts [exec head -12 $report]
