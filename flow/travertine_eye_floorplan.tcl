# Top floorplan: the L, partitions, memory groups, pins, taps and grid

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_twins.tcl
read_verilog $::env(NETLIST)
link_design travertine_eye
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Area of the top's own cells, flops at their scan twins' size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set lane_master [$db findMaster eye_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set memory_master [$db findMaster fakeregfile_128x64]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

# Die size
# The width is set by the row of four partitions. The height is the larger
# of what 52% utilization over the L needs and what the north arm needs for
# two memories on top of each other. The notch takes 35% of the width by 40%
# of the height, so the L holds 86% of the bounding box.
set margin 2.160
set lane_gap 5.400
set halo 1.080
set utilization 0.52
set notch_width_share 0.35
set notch_height_share 0.40

set used_area [expr {4 * $lane_width * $lane_height + 16 * $memory_width * $memory_height + $cell_area}]
set die_width [snap [expr {2 * $margin + 4 * $lane_width + 3 * $lane_gap}] $site_width]
set height_for_area [expr {$used_area / $utilization / ((1 - $notch_width_share * $notch_height_share) * $die_width)}]
set height_for_arm [expr {(2 * $memory_height + 2 * $halo + $margin) / $notch_height_share}]
set die_height [snap [expr {max($height_for_area, $height_for_arm)}] $row_height]

set notch_x [snap [expr {(1 - $notch_width_share) * $die_width}] $site_width]
set notch_y [snap [expr {(1 - $notch_height_share) * $die_height}] $row_height]
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "Die %.3f x %.3f um, notch from (%.3f, %.3f), L %.0f um2" \
  $die_width $die_height $notch_x $notch_y $l_area]
puts [format "Partitions %.0f, memories %.0f, cells %.0f um2: %.1f%% of the L" \
  [expr {4 * $lane_width * $lane_height}] [expr {16 * $memory_width * $memory_height}] \
  $cell_area [expr {100 * $used_area / $l_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Notch
# The die is kept rectangular, and the clock synthesizer's corner is taken
# out of it: no rows, a hard placement blockage and an obstruction on every
# metal. Its edges are the L's inner edges.
# The row right under the notch goes too, since its upper rail would lie
# in the obstruction.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [to_dbu $notch_y]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([to_dbu $notch_x] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
}

# Partitions
# Lanes 0 to 3 stand west to east on the south edge, each under its ADC.
# The gaps between them are routing only, too narrow for tapped rows.
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$margin + $lane * ($lane_width + $lane_gap)}]
  place_macro -macro_name u_lane$lane -location [list $x $margin] -orientation R0 -exact
  [$block findInst u_lane$lane] setPlacementStatus FIRM
  if {$lane < 3} {
    set gap_x [expr {$x + $lane_width}]
    odb::dbBlockage_create $block [to_dbu $gap_x] [to_dbu $margin] \
      [to_dbu [expr {$gap_x + $lane_gap}]] [to_dbu [expr {$margin + $lane_height}]]
  }
}

# Memory groups
# Each lane's four banks form two facing pairs in the north arm: an MY column
# and an R0 column, two memories high, with their pin edges facing across
# one channel that holds the banks' logic. Groups go west to east in lane
# order over equal shares of the arm, so lane 3's group takes its east end.
set channel 11.880
set group_width [expr {2 * $memory_width + $channel}]
set arm_west $margin
set arm_east [expr {$notch_x - $halo}]
set share [expr {($arm_east - $arm_west) / 4}]
set stack_top [expr {$die_height - $margin}]
set stack_bottom [expr {$stack_top - 2 * $memory_height}]
set memory_pattern {u_bank_lane([0-3])_pos([0-3])\.}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" &&
      [regexp $memory_pattern [$inst getName] -> lane position]} {
    dict set memories $lane $position $inst
  }
}
dict for {lane positions} $memories {
  set group_x [snap [expr {$arm_west + $lane * $share + ($share - $group_width) / 2}] $site_width]
  set right_x [snap [expr {$group_x + $memory_width + $channel}] $site_width]
  dict for {position inst} $positions {
    set y [expr {$position % 2 ? $stack_bottom + $memory_height : $stack_bottom}]
    if {$position < 2} {
      place_macro -macro_name [$inst getName] -location [list $group_x $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
  }

  # Bank logic fence
  # The channel between the pin edges, and below the group as many rows as
  # the four banks still need at 60% density.
  set bank_insts {}
  set bank_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp "^u_(bank|bin)_lane${lane}_pos\[0-3\]\\." [$inst getName]] &&
        ![[$inst getMaster] isBlock]} {
      lappend bank_insts $inst
      set master [$inst getMaster]
      set twin [scan_twin [$master getName]]
      if {$twin ne ""} {
        set master [$db findMaster [lindex $twin 0]]
      }
      set bank_area [expr {$bank_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set channel_west [expr {$group_x + $memory_width + $halo}]
  set channel_east [expr {$right_x - $halo}]
  set channel_bottom [expr {$stack_bottom - $halo}]
  set channel_area [expr {($channel_east - $channel_west) * ($stack_top - $channel_bottom)}]
  set below_west [expr {$group_x - $halo}]
  set below_east [expr {$right_x + $memory_width + $halo}]
  set below_height [snap [expr {max(0.0, $bank_area / 0.6 - $channel_area) / ($below_east - $below_west)}] $row_height]
  set region [odb::dbRegion_create $block banks_lane$lane]
  odb::dbBox_create $region [to_dbu $channel_west] [to_dbu $channel_bottom] [to_dbu $channel_east] [to_dbu $stack_top]
  if {$below_height > 0} {
    odb::dbBox_create $region [to_dbu $below_west] [to_dbu [expr {$channel_bottom - $below_height}]] \
      [to_dbu $below_east] [to_dbu $channel_bottom]
  }
  set group [odb::dbGroup_create $region banks_lane$lane]
  foreach inst $bank_insts {
    $group addInst $inst
  }
  puts [format "Lane %d memories at x %.3f and %.3f, bank logic %.0f um2, %.2f um of rows below" \
    $lane $group_x $right_x $bank_area $below_height]
}

# Pins
# Each lane's ports stand on the south edge right under the partition's own
# pins. The clocks enter at the notch's inner corner, just under its south
# edge, and the rest of the ports are on the west edge.
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set port [$block findBTerm lane${lane}_[string map {lane_ {}} $pin]]
    if {$port eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > [to_dbu [expr {$margin + 1}]]} {
      continue
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$port getName] -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}
set clock_y [expr {$notch_y - 0.5}]
place_pin -pin_name core_clk -layer M4 -location [list [expr {$notch_x + 2.0}] $clock_y]
place_pin -pin_name cfg_clk -layer M4 -location [list [expr {$notch_x + 4.0}] $clock_y]

set west_ports [get_ports {s_axi_* arm done scan_en test_mode scan_in[*] scan_out[*] core_rst_n cfg_rst_n}]
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 0.192

# Taps
# Rows in the memory channels are under 14 um, where tapcell leaves some
# without a tap, so every row piece that has none gets one at its west end.
# Row pieces under 5 um, as in the gaps between partitions, are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo -halo_width_y $halo -row_min_width 5
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    set tap [odb::dbInst_create $block $tap_master TAP_[$row getName]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added_taps
  }
}
puts "Taps added in short rows: $added_taps"

source $::env(FLOW_DIR)/travertine_eye_grid.tcl

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
