# Bump points of both rails, written for sign-off's drop analysis

# The arm draws about three quarters of the power (141 of 191 mW at TT in
# the memories, banks and bins) on a quarter of the L, so its bumps are
# twice as dense as over the partitions. Its width is split into eight
# columns, two over each memory group, and rows run 35 um apart from the
# north edge down. A 50 um lattice left the worst drop in the gaps between
# groups and along the north edge, 25 um from the nearest bump. VDD and VSS
# alternate like a checkerboard, so no two pads overlap. Over the
# partitions, every other column carries a bump. A bump is a 16 um pad over
# the nearest M9 strap of its rail and feeds that strap at nine points 2 um
# apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad 16.0
set row_pitch 35.0
set column_pitch [expr {$share / 2}]

set bump_columns {}
for {set x [expr {$margin + $column_pitch / 2}]} {$x <= $die_width - $margin - $pad / 2} {set x [expr {$x + $column_pitch}]} {
  lappend bump_columns $x
}
set bump_rows {}
for {set y [expr {$die_height - $margin - $pad / 2}]} {$y >= $margin + $pad / 2} {set y [expr {$y - $row_pitch}]} {
  lappend bump_rows $y
}
set arm_floor [expr {$lane_y + $lane_height}]

set bumps {VDD {} VSS {}}
set row_index 0
foreach y $bump_rows {
  set column_index 0
  foreach x $bump_columns {
    set in_arm [expr {$y - $pad / 2 >= $arm_floor}]
    if {$in_arm} {
      set rail [expr {($row_index + $column_index) % 2 ? "VSS" : "VDD"}]
      dict lappend bumps $rail [list $x $y]
    } elseif {$column_index % 2 == 0} {
      set rail [expr {($row_index + $column_index / 2) % 2 ? "VSS" : "VDD"}]
      dict lappend bumps $rail [list $x $y]
    }
    incr column_index
  }
  incr row_index
}

set sources [open $::env(RESULTS)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  set pads 0
  foreach bump [dict get $bumps $net_name] {
    lassign $bump bump_x bump_y
    set best ""
    foreach strap $straps {
      lassign $strap x low high
      set centre [expr {round($bump_y * $dbu)}]
      if {$centre <= $low || $centre >= $high} {
        continue
      }
      set distance [expr {abs($x / double($dbu) - $bump_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $low $high]
      }
    }
    if {$best eq "" || [lindex $best 0] > $pad / 2} {
      continue
    }
    lassign $best distance x low high
    incr pads
    for {set step -4} {$step <= 4} {incr step} {
      set point_y [expr {round(($bump_y + 2.0 * $step) * $dbu)}]
      if {$point_y > $low && $point_y < $high} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point_y / double($dbu)}]]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "Bumps on $net_name: $pads pads, [llength $points] points"
}
close $sources
