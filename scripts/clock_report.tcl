# Clock insertion delay and skew per target, routed trees with extracted parasitics

source [file dirname [info script]]/flat_view.tcl

set failures {}
set lines {}

# Sinks of a clock
# Rising-edge registers and the memories' clock pins, each with its arrival
# {early late} in ps from the clock pin. Clock gates drive the tree and are
# no sinks. The memories are no registers to the timer, so they are found by
# their cell.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend pins $pin 1
  }
  foreach memory [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin 0
      }
    }
  }

  set sinks {}
  set head "($clock ^) r "
  foreach {pin required} $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 && !$required} {
      continue
    }
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "no arrival from $clock at [get_full_name $pin]"
    }
    dict set sinks [get_full_name $pin] [list $early $late]
  }
  if {![dict size $sinks]} {
    error "clock $clock has no sinks"
  }
  return $sinks
}

# Insertion is the latest late arrival. Skew is taken between midway
# arrivals, because OCV is a margin of the timing checks and not of the tree.
proc figures {sinks} {
  set mids {}
  set lates {}
  dict for {pin times} $sinks {
    lassign $times early late
    lappend mids [expr {($early + $late) / 2.0}]
    lappend lates $late
  }
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  return [list [dict size $sinks] $low $high [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]
}

proc select {sinks pattern} {
  return [dict filter $sinks key $pattern]
}

proc judge {name value limit} {
  upvar failures failures lines lines
  set verdict pass
  if {$value > $limit} {
    set verdict FAIL
    lappend failures $name
  }
  lappend lines [format "%-52s %8.1f %8.1f  %s" $name $value $limit $verdict]
}

proc group_line {clock group sinks} {
  lassign [figures $sinks] count low high insertion skew
  return [format "%-10s %-22s %6d %8.1f %8.1f %10.1f %8.1f" $clock $group $count $low $high $insertion $skew]
}

set header [format "%-10s %-22s %6s %8s %8s %10s %8s" clock group sinks "min mid" "max mid" insertion skew]
set groups {}
lappend groups $header

if {$level eq "eye_lane"} {
  # The partition pin is the level's own clock port.
  set lane [clock_sinks lane_clk]
  set core [clock_sinks core_clk]
  set phase [select $lane {u_loop.phase_code*}]
  if {![dict size $phase]} {
    error "no phase-code flops among the lane_clk sinks"
  }
  lappend groups [group_line lane_clk "all registers" $lane]
  lappend groups [group_line lane_clk "phase-code flops" $phase]
  lappend groups [group_line core_clk "all registers" $core]

  lassign [figures $lane] count low high insertion skew
  judge "lane_clk insertion from the partition pin" $insertion 350.0
  judge "lane_clk skew over every lane register" $skew 80.0
  if {$corner eq "slow"} {
    # The 18 Gsym/s grade aims the tree at 200 ps there (specification,
    # Budgets at 18G), the 17 Gsym/s part at 250 ps.
    set phase_target [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "18g" ? 200.0 : 250.0}]
    judge "lane_clk insertion to the phase-code flops (SS)" [lindex [figures $phase] 3] $phase_target
  }
} else {
  set core [clock_sinks core_clk]
  set cfg [clock_sinks cfg_clk]
  set memories [select $core {*.u_memory.u_macro*/*}]
  if {![dict size $memories]} {
    error "no memory clock pins on core_clk"
  }
  set partitions [select $core {u_lane*}]
  set top [dict filter $core script {pin times} {
    expr {![dict exists $memories $pin] && ![dict exists $partitions $pin]}
  }]
  lappend groups [group_line core_clk "top registers" $top]
  lappend groups [group_line core_clk "memories" $memories]
  lappend groups [group_line core_clk "partition registers" $partitions]
  lappend groups [group_line core_clk "both levels" $core]
  lappend groups [group_line cfg_clk "registers" $cfg]

  lassign [figures $core] count low high insertion skew
  judge "core_clk insertion from the top pin" $insertion 600.0
  judge "core_clk skew across both levels" $skew 100.0
  lassign [figures $cfg] count low high insertion skew
  judge "cfg_clk insertion from the top pin" $insertion 600.0
  judge "core_clk and cfg_clk skew, both clocks' sinks" [lindex [figures [dict merge $core $cfg]] 4] 100.0

  # Lane clocks from the top pin; insertion from the partition pin is the
  # partition's own run.
  foreach lane {0 1 2 3} {
    set sinks [clock_sinks lane${lane}_clk]
    lappend groups [group_line lane${lane}_clk "registers of u_lane$lane" $sinks]
    judge "lane${lane}_clk skew over every register of u_lane$lane" [lindex [figures $sinks] 4] 80.0
  }
}

# Report
set title "Clock trees of $level, $corner corner ([dict get {slow SS fast FF} $corner]), arrivals in ps from the clock pin"
set text [join [list $title "" {*}$groups "" [format "%-52s %8s %8s  %s" target ps limit verdict] {*}$lines] \n]
puts $text
file mkdir $build/checks
set file [open $build/checks/clock_report_${level}_$corner.txt w]
puts $file $text
close $file

if {[llength $failures]} {
  puts "FAIL clock_report $level $corner: [join $failures {, }]"
  exit 1
}
puts "PASS clock_report $level $corner"
