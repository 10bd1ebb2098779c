# Lane partition: clock trees, ADC hold delay and timing repair at both corners

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Trees
# Clock wires are estimated as M5, where the tree is routed. The platform's
# value is close to M2's and would make the tree look twice as slow. Skew
# is bounded at half the 80 ps limit, which leaves the rest for routing and
# for the spread between early and late derates.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R -max_skew 40 -apply_ndr none
report_cts

# Constraints again, now against the built tree
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $::env(RESULTS)/reports
set report $::env(RESULTS)/reports/tree.rpt
set file [open $report w]
puts $file "Clock trees of eye_lane, placement parasitics, clock wires as M5"
close $file
foreach corner {slow fast} {
  tee -quiet -append -file $report "report_clock_latency -corner $corner -digits 1"
  tee -quiet -append -file $report "report_clock_skew -corner $corner -digits 1"
}
set phase_ports [get_ports phase_code[*]]
tee -quiet -append -file $report [list report_checks -to $phase_ports -corner slow -format full_clock_expanded -digits 1]

# ADC hold delay
# The ADC inputs hold for 40 ps after the lane clock pin, and the capture
# flops see the clock one fast-corner insertion later. Each input gets a
# chain of delay cells in front of its flop, one cell at a time until its
# fast-corner hold slack clears the margin. They are kept from repair, which
# would otherwise size them away for setup.
set hold_margin 10.0
set delay_cell HB4xp67_ASAP7_75t_R
set file [open $report a]
puts $file "\nADC hold delay at the fast corner, $delay_cell cells, margin $hold_margin ps"
puts $file [format "  %-14s %8s %8s %6s" port before after cells]
set delay_total 0
foreach port [get_ports {adc_data[*] adc_valid}] {
  set port_name [get_full_name $port]
  set path [find_timing_paths -from $port -path_delay min -corner fast]
  set capture [get_property $path endpoint]
  set before [get_property $path slack]
  set slack $before
  set cells 0
  while {$slack < $hold_margin && $cells < 8} {
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $capture \
      -buffer_name adc_hold_delay -net_name adc_hold_delay]
    set_dont_touch $cell
    incr cells
    estimate_parasitics -placement
    set slack [get_property [find_timing_paths -from $port -path_delay min -corner fast] slack]
  }
  incr delay_total $cells
  puts $file [format "  %-14s %8.1f %8.1f %6d" $port_name $before $slack $cells]
}
puts $file "  $delay_total delay cells in all"
close $file
set adc_ports [get_ports {adc_data[*] adc_valid}]
tee -quiet -append -file $report [list report_checks -from $adc_ports -path_delay min -corner fast -format full_clock_expanded -digits 1]

# Timing repair
# Setup is repaired at the slow corner and hold at the fast one. Hold gets
# 12 ps over the constraints' 8 ps of uncertainty, because hold inside a
# partition reads a few ps worse in flat timing at the top.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack $report
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(RESULTS)/tree.odb
write_def $::env(RESULTS)/tree.def
