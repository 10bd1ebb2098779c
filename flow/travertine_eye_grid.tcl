# Top power grid: rails and M5/M6 over the top's rows, M7 to M9 over everything

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Core grid
# M5 and M6 serve the top's own rows and stop at the partitions, whose M6
# straps are their supply pins. M7 runs over the whole L and picks those up,
# and M8 and M9 carry the current in from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 8.640 -offset 2.160
# M8 and M9 carry no signals, so their straps stand 6.25 um apart for each
# rail. At 25 um the current spreading from each bump along the thin M9
# dropped 14.7%, and at 12.5 um 3.3%.
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.525 -pitch 6.250 -offset 5.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.525 -pitch 6.250 -offset 5.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock vias between M6 and M7, and between M8 and M9, break the cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins under the top's M7 straps
define_pdn_grid -name lanes -macro -cells eye_lane -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Memories: their M4 bars under the M5 straps
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Bump points
# Drop is judged from bumps 50 um apart along x and y on each rail, as
# the package would feed the grid, not from every strap end. The memories
# and their banks in the arm draw the most current, so the lattice is
# centred on the arm's width and its top row stands 15 um under the die's
# north edge. A bump is a 16 um pad over the M9 strap nearest to it, so it
# feeds that strap at nine points 2 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 50.0
set anchor_x [expr {($margin + $notch_x) / 2 - $bump_pitch / 2}]
set anchor_y [expr {$die_height - 15.0}]
set bump_xs {}
for {set x [expr {$anchor_x - floor($anchor_x / $bump_pitch) * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_xs $x
}
set bump_ys {}
for {set y [expr {$anchor_y - floor($anchor_y / $bump_pitch) * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_ys $y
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
  foreach bump_x $bump_xs {
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs([lindex $strap 0] / double($dbu) - $bump_x)}] [lindex $strap 0]
    }]] 0 1]
    foreach strap $straps {
      lassign $strap x low high
      if {$x != $nearest} {
        continue
      }
      foreach bump_y $bump_ys {
        for {set step -4} {$step <= 4} {incr step} {
          set point_y [expr {round(($bump_y + 2.0 * $step) * $dbu)}]
          if {$point_y > $low && $point_y < $high} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point_y / double($dbu)}]]
          }
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "Bump points on $net_name: [llength $points]"
}
close $sources
