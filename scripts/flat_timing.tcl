# Setup and hold per clock across the hierarchy, one mode and corner a session

source [file dirname [info script]]/flat_view.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set name ${level}_${mode}_$corner
file mkdir $build/checks
set paths [open $build/checks/flat_timing_$name.paths w]

proc worst {clock side} {
  set ends [find_timing_paths -path_delay $side -to $clock -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc failing {clock side} {
  return [llength [find_timing_paths -path_delay $side -to $clock -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

set failures {}
set lines [list [format "%-10s %12s %10s %12s %10s  %s" clock "setup WNS" failing "hold WNS" failing verdict]]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set setup [worst [get_clocks $clock] max]
  set hold [worst [get_clocks $clock] min]
  if {$setup eq "" || $hold eq ""} {
    error "clock $clock has no constrained setup or hold path"
  }
  set setup_count [failing [get_clocks $clock] max]
  set hold_count [failing [get_clocks $clock] min]
  set verdict pass
  if {$setup < 0 || $hold < 0} {
    set verdict FAIL
    lappend failures $clock
  }
  lappend lines [format "%-10s %12.1f %10d %12.1f %10d  %s" $clock $setup $setup_count $hold $hold_count $verdict]
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -to [get_clocks $clock] -digits 1]
    puts $paths $text
  }
}

close $paths

set title "Flat timing of $level, mode $mode, $corner corner ([dict get {slow SS fast FF} $corner]), slack in ps"
set text [join [list $title "" {*}$lines] \n]
puts $text
set file [open $build/checks/flat_timing_$name.txt w]
puts $file $text
close $file

if {[llength $failures]} {
  puts "FAIL flat_timing $name: [join $failures {, }]"
  exit 1
}
puts "PASS flat_timing $name"
