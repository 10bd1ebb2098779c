# Clock arrivals and window_open spread at both corners

file mkdir $::env(RESULTS)/reports
set report [open $::env(RESULTS)/reports/clock.rpt w]

# Insertion inside the partition
# The partition's timing view carries none, so it is read from the
# partition's own report: the core_clk rising latency at the slow corner,
# then at the fast one, midway between its least and largest.
proc lane_insertion {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {match low high} [regexp -all -inline {Clock core_clk\nrise -> rise\n.*?\n *([0-9.]+) +([0-9.]+) latency} $text] {
    lappend found [expr {($low + $high) / 2}]
  }
  if {[llength $found] < 2} {
    error "no core_clk latency at both corners in $report"
  }
  return [dict create slow [lindex $found 0] fast [lindex $found 1]]
}
set insertion [lane_insertion $::env(LANE_REPORT)]

# Early and late arrival of one edge at a pin, in ps
proc arrival {pin scene clock edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock $edge) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

set block [ord::get_db_block]
set groups {core_flops {} cfg_flops {} memories {} partitions {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    dict lappend groups memories "$name/wclk" "$name/rclk"
  } elseif {$master eq "eye_lane"} {
    dict lappend groups partitions "$name/core_clk"
  } elseif {[$inst findITerm SI] ne "NULL"} {
    if {[string match u_axi_regs.* $name]} {
      dict lappend groups cfg_flops "$name/CLK"
    } else {
      dict lappend groups core_flops "$name/CLK"
    }
  }
}

puts $report "Clock arrivals in ps, midway between early and late, from the top pin"
foreach scene {slow fast} {
  set inside [dict get $insertion $scene]
  puts $report [format "\n%s corner, partition core_clk insertion %.1f ps from its report" $scene $inside]
  puts $report [format "  %-24s %6s %8s %8s %8s" group pins min mean max]
  set all {}
  set means {}
  dict for {group pins} $groups {
    set clock [expr {$group eq "cfg_flops" ? "cfg_clk" : "core_clk"}]
    set values {}
    foreach pin $pins {
      set pair [arrival $pin $scene $clock ^]
      if {$pair eq ""} {
        continue
      }
      set mid [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
      if {$group eq "partitions"} {
        set mid [expr {$mid + $inside}]
      }
      lappend values $mid
    }
    if {![llength $values]} {
      puts $report "  $group: no arrival"
      continue
    }
    lassign [spread $values] low high
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts $report [format "  %-24s %6d %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high]
    lappend all {*}$values
    dict set extremes $group [list $low $high]
  }
  set core_values {}
  foreach group {core_flops memories partitions} {
    lappend core_values {*}[dict get $extremes $group]
  }
  lassign [spread $core_values] low high
  puts $report [format "  core_clk skew over both levels %.1f (insertion %.1f at most)" [expr {$high - $low}] $high]
  lassign [dict get $extremes cfg_flops] cfg_low cfg_high
  lassign [dict get $extremes core_flops] core_low core_high
  puts $report [format "  cfg_clk against core_clk registers: means %.1f apart, extremes %.1f apart" \
    [expr {[dict get $means cfg_flops] - [dict get $means core_flops]}] \
    [expr {max($cfg_high - $core_low, $core_high - $cfg_low)}]]
}

# window_open
puts $report "\nwindow_open at the partition pins in ps, early and late"
foreach scene {slow fast} {
  foreach edge {^ v} {
    set early {}
    set late {}
    set line [format "  %-5s %s" $scene $edge]
    for {set lane 0} {$lane < 4} {incr lane} {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 u_lane$lane/window_open]
      set found [regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+) f ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]
      if {!$found} {
        append line "  lane $lane none"
        continue
      }
      if {$edge eq "^"} {
        lappend early $rise_early
        lappend late $rise_late
      } else {
        lappend early $fall_early
        lappend late $fall_late
      }
      append line [format "  %.1f:%.1f" [lindex $early end] [lindex $late end]]
    }
    if {[llength $late] == 4} {
      lassign [spread $early] early_low early_high
      lassign [spread $late] late_low late_high
      append line [format "   spread %.1f" [expr {max($early_high - $early_low, $late_high - $late_low)}]]
    }
    puts $report $line
  }
}
close $report
puts [read [open $::env(RESULTS)/reports/clock.rpt]]
