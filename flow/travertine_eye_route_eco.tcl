# Top routing ECO: the violations that the detailed route leaves
#
# The router's own check names the nets and the box of each violation that
# the route left. Their wires are first mended in place (finish_route); where
# that leaves violations, the nets named and those of every pin near the
# box are ripped up and routed again around the finished wires, in up to
# three rounds of wider margins. The stage fails if any violation or wiring
# fault remains, and a route that ended clean passes through unchanged.

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
file mkdir $reports

# Violations of a report of the router's checks: the nets that each names
# and its box in um
proc violations {report} {
  set found {}
  set nets {}
  set file [open $report r]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend found [list $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  close $file
  return $found
}

proc violation_count {report} {
  return [llength [violations $report]]
}

# Signal nets named by the violations, and those of every pin within margin
# um of a violation's box: the pins of a crowded macro edge share the
# knot's tracks, so they are routed again with it.
proc knot_nets {found margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  foreach violation $found {
    lassign $violation names box
    foreach name $names {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bounds xMax] < $x0 || [$bounds xMin] > $x1 || [$bounds yMax] < $y0 || [$bounds yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} {
          continue
        }
        set name [$net getName]
        if {$name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  return $nets
}

drt::check_drc -output_file $reports/route_eco_before.rpt
set before [violation_count $reports/route_eco_before.rpt]
puts "Violations left by the route: $before"

if {$before > 0} {
  finish_route -verbose
  drt::check_drc -output_file $reports/route_eco_mended.rpt
  set left [violation_count $reports/route_eco_mended.rpt]
  set report $reports/route_eco_mended.rpt
  puts "Violations after mending in place: $left"
  set threads [expr {[info exists ::env(PNR_ROUTE_THREADS)] ? $::env(PNR_ROUTE_THREADS) : 4}]
  set_thread_count $threads
  # Each round rips up the knots' nets with their neighbours' within a wider
  # margin and routes them again around the finished wires.
  set round 0
  foreach margin {0.5 1.0 2.0} {
    if {$left == 0} {
      break
    }
    incr round
    set nets [knot_nets [violations $report] $margin]
    if {![llength $nets]} {
      error "route ECO: $left violations name no signal net"
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route ECO: no net $name"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        error "route ECO: violation on supply net $name"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO round $round: ripped up [llength $nets] nets within $margin um: [join $nets { }]"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -first_nets $nets -output_drc $reports/route_eco_round$round.rpt
    set report $reports/route_eco_round$round.rpt
    drt::check_drc -output_file $report
    set left [violation_count $report]
    puts "Violations after ECO round $round: $left"
  }
}

drt::check_drc -output_file $reports/route_eco.rpt
set after [violation_count $reports/route_eco.rpt]
set wiring [check_wiring]
puts "Violations after the ECO: $after, wiring faults: $wiring"
if {$after > 0 || $wiring > 0} {
  error "route ECO: $after violations and $wiring wiring faults remain"
}

write_db $::env(RESULTS)/route_eco.odb
write_def $::env(RESULTS)/route_eco.def
