# Gray pointer buses and window_open branches against the specification's limits

source [file dirname [info script]]/flat_view.tcl

set delay_limit 800.0
set spread_limit 150.0
set window_spread_limit 30.0
set failures {}
set lines {}

# Early and late arrival at a pin from a clock's rising edge
# The result is {rise_early rise_late fall_early fall_late} in ps. A clock
# pin has no falling arrival from the rising edge, so it asks for rise only.
proc arrival {pin clock {edges {rise fall}} {late_only 0}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival from $clock at [get_full_name $pin]: $text"
  }
  set values [list $rise_early $rise_late $fall_early $fall_late]
  set needed [expr {$edges eq "rise" ? [lrange $values 0 1] : $values}]
  # A path with its hold check cut has no early arrival, and only the late
  # one is then read.
  if {$late_only} {
    set needed [expr {$edges eq "rise" ? [list $rise_late] : [list $rise_late $fall_late]}]
  }
  foreach value $needed {
    if {![string is double -strict $value]} {
      error "arrival '$value' from $clock at [get_full_name $pin] is not a number"
    }
  }
  return $values
}

proc only_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells match $pattern"
  }
  return $cells
}

proc pin_of {cell name} {
  return [get_pins [get_full_name $cell]/$name]
}

proc max_slack {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {![llength $ends]} {
    error "no constrained path from [get_full_name $from] to [get_full_name $to]"
  }
  return [get_property [lindex $ends 0] slack]
}

if {$level eq "travertine_eye"} {
  set partitions {u_lane0/ lane0_clk u_lane1/ lane1_clk u_lane2/ lane2_clk u_lane3/ lane3_clk}
} else {
  set partitions {{} lane_clk}
}

# Pointer buses
# Delay counts from the launch flop's clock pin to the first synchronizer
# flop's D, late. Spread counts arrivals from the clock source, so that the
# launch flops' own skew is in it, at one derate at a time, because early
# against late would count the derate of the shared clock path twice.
lappend lines [format "%-9s %-8s %4s %10s %10s %10s %10s  %s" instance bus bits "delay ps" "slack 400" "spread ps" "limits" verdict]
set details {}
foreach {prefix lane_clock} $partitions {
  set instance [expr {$prefix eq "" ? "eye_lane" : [string trimright $prefix /]}]
  foreach bus {wr_gray rd_gray} sync {u_wr_gray_sync u_rd_gray_sync} clock [list $lane_clock core_clk] {
    set launches [get_cells -quiet ${prefix}u_buffer.${bus}*]
    if {![llength $launches]} {
      error "no flops match ${prefix}u_buffer.${bus}*"
    }
    set worst_delay -1.0
    set worst_slack 1e9
    set early_arrivals {}
    set late_arrivals {}
    foreach launch $launches {
      if {![regexp "${bus}\\\[(\[0-9\]+)\\\]" [get_full_name $launch] -> bit]} {
        error "no bit index in [get_full_name $launch]"
      }
      set first [only_cell "${prefix}u_buffer.${sync}.stage1\\\[$bit\\\]*"]
      set clock_arrival [lindex [arrival [pin_of $launch CLK] $clock rise] 1]
      lassign [arrival [pin_of $first D] $clock] rise_early rise_late fall_early fall_late
      set late [expr {max($rise_late, $fall_late)}]
      set delay [expr {$late - $clock_arrival}]
      set slack [max_slack $launch $first]
      lappend early_arrivals $rise_early $fall_early
      lappend late_arrivals $rise_late $fall_late
      set worst_delay [expr {max($worst_delay, $delay)}]
      set worst_slack [expr {min($worst_slack, $slack)}]
      lappend details [format "  %-9s %-8s bit %-2s  delay %7.1f  slack %7.1f  arrival %7.1f:%7.1f" \
        $instance $bus $bit $delay $slack [expr {min($rise_early, $fall_early)}] $late]
    }
    set spread [expr {max([tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals],
                          [tcl::mathfunc::max {*}$early_arrivals] - [tcl::mathfunc::min {*}$early_arrivals])}]
    set verdict pass
    if {$worst_delay > $delay_limit || $spread > $spread_limit || $worst_slack < 0} {
      set verdict FAIL
      lappend failures "$instance $bus"
    }
    lappend lines [format "%-9s %-8s %4d %10.1f %10.1f %10.1f %10s  %s" $instance $bus [llength $launches] \
      $worst_delay $worst_slack $spread "800/150" $verdict]
  }
}
lappend lines "" "Bits (delay from the launch clock pin, slack against the 400 ps bound, arrival early:late from the clock source)" {*}$details

# window_open branches
# One flop in the band feeds the four lanes. The open and the close are
# separate edges, so each has its own spread.
if {$level eq "travertine_eye"} {
  set source [only_cell u_arm_unit.window_open*]
  set clock_arrival [lindex [arrival [pin_of $source CLK] core_clk rise] 1]
  lappend lines "" [format "%-9s %10s %12s %12s %10s" instance "delay ps" "arrival ^" "arrival v" "slack 800"]
  set rises {}
  set falls {}
  foreach lane {0 1 2 3} {
    set first [only_cell u_lane$lane/u_window.u_window_sync.stage1*]
    lassign [arrival [pin_of $first D] core_clk {rise fall} 1] rise_early rise_late fall_early fall_late
    set delay [expr {max($rise_late, $fall_late) - $clock_arrival}]
    set slack [max_slack $source $first]
    lappend rises $rise_late
    lappend falls $fall_late
    lappend lines [format "%-9s %10.1f %12.1f %12.1f %10.1f" u_lane$lane $delay $rise_late $fall_late $slack]
    if {$delay > $delay_limit || $slack < 0} {
      lappend failures "window_open to u_lane$lane"
    }
  }
  set rise_spread [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}]
  set fall_spread [expr {[tcl::mathfunc::max {*}$falls] - [tcl::mathfunc::min {*}$falls]}]
  set verdict pass
  if {max($rise_spread, $fall_spread) > $window_spread_limit} {
    set verdict FAIL
    lappend failures "window_open spread"
  }
  lappend lines [format "window_open arrival spread: rise %.1f ps, fall %.1f ps, limit 30 ps, %s" \
    $rise_spread $fall_spread $verdict]
}

# Report
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set title "Gray pointer buses of $level, $corner corner ([dict get {slow SS fast FF} $corner]), mode $mode, final netlists with extracted parasitics"
set text [join [list $title "" {*}$lines] \n]
puts $text
file mkdir $build/checks
set file [open $build/checks/gray_bus_report_${level}_$corner.txt w]
puts $file $text
close $file

if {[llength $failures]} {
  puts "FAIL gray_bus_report $level $corner: [join $failures {, }]"
  exit 1
}
puts "PASS gray_bus_report $level $corner"
