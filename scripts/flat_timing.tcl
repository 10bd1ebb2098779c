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

# Clock gate enables
# Shift mode holds every gate's test enable high, and the timer then leaves
# the enable unchecked, so only the functional mode must find them.
set gate_pins [get_pins -hierarchical -quiet *u_icg/ENA]
set gate_slacks {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -to $gate_pins -sort_by_slack -group_path_count 1]
  lappend gate_slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
  if {[llength $ends]} {
    with_output_to_variable text [list report_checks -path_delay $side -to $gate_pins -digits 1]
    puts $paths $text
  }
}
lassign $gate_slacks gate_setup gate_hold
if {$gate_setup eq "" || $gate_hold eq ""} {
  if {$mode eq "func"} {
    error "[llength $gate_pins] clock gate enables have no constrained setup or hold check"
  }
  lappend lines [format "%-10s %s" gates "[llength $gate_pins] clock gate enables, not checked with the test enable high"]
} else {
  set verdict pass
  if {$gate_setup < 0 || $gate_hold < 0} {
    set verdict FAIL
    lappend failures "clock gate enables"
  }
  lappend lines [format "%-10s %12.1f %10s %12.1f %10s  %s (%d enables)" gates $gate_setup "" $gate_hold "" $verdict [llength $gate_pins]]
}

# Outputs whose budget is tightest at the faster grade
# Their paths are in the clock rows above too, and are named here so that
# the figure at the pin can be read.
foreach {label pattern} {"phase code" {lane*_phase_code*} "scan out" {scan_out*}} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "no output matches $pattern"
  }
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $ports -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      if {$mode eq "func"} {
        error "$label outputs have no constrained [dict get {max setup min hold} $side] check"
      }
      lappend figures "" 0
      continue
    }
    lappend figures [get_property [lindex $ends 0] slack] [llength [find_timing_paths -path_delay $side -to $ports \
      -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  }
  lassign $figures setup setup_count hold hold_count
  if {$setup eq "" || $hold eq ""} {
    lappend lines [format "%-10s %s" $label "not constrained in this mode"]
    continue
  }
  set verdict pass
  if {$setup < 0 || $hold < 0} {
    set verdict FAIL
    lappend failures "$label outputs"
  }
  lappend lines [format "%-10s %12.1f %10d %12.1f %10d  %s (%d ports)" $label $setup $setup_count $hold $hold_count $verdict [llength $ports]]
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
