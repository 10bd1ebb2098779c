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
set memory_name fakeregfile_128x64
if {[info exists ::env(MEMORY)]} {
  set memory_name $::env(MEMORY)
}
set memory_master [$db findMaster $memory_name]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $memory_master} {
    incr memory_count
  }
}

# Die size
# The width is set by the row of four partitions. The height is the larger
# of what 52% utilization over the L's core needs and what the north arm
# needs for two memories on top of each other. The L's core is the core
# less the notch, which takes 35% of the width by 40% of the height from the
# die's corner, so the height is solved on the core and then raised row by
# row until the snapped notch leaves enough.
set margin 2.160
set lane_gap 5.400
set halo 1.080
set utilization 0.52
set notch_width_share 0.35
set notch_height_share 0.40

set used_area [expr {4 * $lane_width * $lane_height + $memory_count * $memory_width * $memory_height + $cell_area}]
# The partitions' pins are on M5 and M4, so each partition stands on a
# multiple of both pitches (0.048 um) and of the site (0.054 um).
set lane_step [snap [expr {$lane_width + $lane_gap}] 0.432]
set die_width [snap [expr {2 * $margin + 3 * $lane_step + $lane_width}] $site_width]
set notch_x [snap [expr {(1 - $notch_width_share) * $die_width}] $site_width]

proc l_core_area {die_width die_height notch_x notch_y margin} {
  set core [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  return [expr {$core - ($die_width - $margin - $notch_x) * ($die_height - $margin - $notch_y)}]
}

set core_width [expr {$die_width - 2 * $margin}]
set notch_core_width [expr {$die_width - $margin - $notch_x}]
set height_for_area [expr {($used_area / $utilization + 2 * $margin * $core_width - $margin * $notch_core_width) /
  ($core_width - $notch_height_share * $notch_core_width)}]
set height_for_arm [expr {(2 * $memory_height + 2 * $halo + $margin) / $notch_height_share}]
set die_height [snap [expr {max($height_for_area, $height_for_arm)}] $row_height]
while 1 {
  set notch_y [snap [expr {(1 - $notch_height_share) * $die_height}] $row_height]
  set l_core [l_core_area $die_width $die_height $notch_x $notch_y $margin]
  if {$used_area / $l_core <= $utilization} {
    break
  }
  set die_height [expr {$die_height + $row_height}]
}

# Frozen outline
# The outline was derived from the netlist at RTL freeze, and later releases
# keep it. Their added cells (ECO 1's flags, the memory clock gates and the
# banks' held updates) would raise the die by a row, and the 18 Gsym/s
# grade's netlist by two, so they raise the starting utilization instead. A
# netlist that asks for more than 2% more height fails here. The RF64
# derivative's outline was derived from its own netlist at its first release
# and is kept in the same way.
set frozen_height [expr {$memory_name eq "fakeregfile_128x64" ? 210.870 : 235.440}]
if {abs($die_height - $frozen_height) > 0.02 * $frozen_height} {
  error [format "the netlist asks for a die %.3f um high, more than 2%% off the frozen %.3f um" $die_height $frozen_height]
}
set die_height $frozen_height
set notch_y [snap [expr {(1 - $notch_height_share) * $die_height}] $row_height]
set l_core [l_core_area $die_width $die_height $notch_x $notch_y $margin]

set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "Die %.3f x %.3f um (%.0f um2), notch from (%.3f, %.3f), L %.0f um2, L's core %.0f um2" \
  $die_width $die_height [expr {$die_width * $die_height}] $notch_x $notch_y $l_area $l_core]
puts [format "Partitions %.0f, memories %.0f, cells %.0f um2: %.1f%% of the L's core" \
  [expr {4 * $lane_width * $lane_height}] [expr {$memory_count * $memory_width * $memory_height}] \
  $cell_area [expr {100 * $used_area / $l_core}]]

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
# in the obstruction. Rows stop four sites short of the notch, because a
# rail that ends on the obstruction's edge breaks the M2 end-of-line rule.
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
  set sites [expr {([to_dbu [expr {$notch_x - 0.216}]] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
}

# Partitions
set gap_boxes {}
# Lanes 0 to 3 stand west to east on the south edge, each under its ADC.
# Rows under them hold the buffers of the lane ports, since every
# port that switches needs one. The gaps between them are routing only,
# too narrow for tapped rows.
set port_rows 8
set lane_y [expr {$margin + $port_rows * $row_height}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$margin + $lane * $lane_step}]
  place_macro -macro_name u_lane$lane -location [list $x $lane_y] -orientation R0 -exact
  [$block findInst u_lane$lane] setPlacementStatus FIRM
  if {$lane < 3} {
    set gap_x [expr {$x + $lane_width}]
    odb::dbBlockage_create $block [to_dbu $gap_x] [to_dbu [expr {$lane_y - $halo}]] \
      [to_dbu [expr {$x + $lane_step}]] [to_dbu [expr {$lane_y + $lane_height + $halo}]]
    lappend gap_boxes [list [to_dbu $gap_x] [to_dbu [expr {$x + $lane_step}]]]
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
# The memories' pins are on M4, so each memory stands on multiples of the
# M4 and M5 pitches (0.048 um), and in x of the site too.
# The 64x64 memory is 28.0 um high, no multiple of 0.048 um, so the upper
# one of a stack stands a whole number of pitches above the lower one. With
# 32 nm between them, their M4 obstructions broke the spacing rule at
# detailed routing, so they keep at least 0.1 um apart.
set memory_pitch $memory_height
if {$memory_count == 32} {
  set memory_pitch [expr {ceil(($memory_height + 0.1) / 0.048 - 1e-9) * 0.048}]
}
set stack_bottom [expr {floor(($stack_top - $memory_height - $memory_pitch) / 0.048 + 1e-9) * 0.048}]
set memory_pattern {u_bank_lane([0-3])_pos([0-3])\.}

# Lane of each bank cell
# Synthesis keeps module names only on registers and instantiated cells;
# the gates between them come unnamed. Left out of the fences, they were
# placed beside the memory columns, and their wires crossed the memories on
# M6 alone, which overflowed. A gate joins a lane when every labeled cell
# that it reaches through its nets belongs to that lane's banks and bins,
# and the labels spread over four rounds. Nets of over 40 pins (scan
# enable, resets, clocks) are passed by.
set bank_lane {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_(bank|bin)_lane([0-3])_pos[0-3]\.} [$inst getName] -> kind lane]} {
    dict set bank_lane $inst $lane
  } elseif {![string match _* [$inst getName]]} {
    dict set bank_lane $inst other
  }
}
for {set round 0} {$round < 4} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $bank_lane $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set labels {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $bank_lane $neighbour]} {
          dict set labels [dict get $bank_lane $neighbour] 1
        }
      }
      if {[llength [$net getBTerms]]} {
        dict set labels other 1
      }
    }
    if {[dict size $labels] == 1 && [lindex [dict keys $labels] 0] ne "other"} {
      dict set found $inst [lindex [dict keys $labels] 0]
    }
  }
  set bank_lane [dict merge $bank_lane $found]
  puts "Bank gates labeled in round $round: [dict size $found]"
}
set memories {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $memory_master &&
      [regexp $memory_pattern [$inst getName] -> lane position]} {
    dict lappend memories $lane [list $position $inst]
  }
}
# RF64 memory groups
# Each bank's two halves face each other across a channel of their own, the
# low half MY and the high half R0, so that a word's write data and both
# halves' read data meet in that channel. Two banks stand one above the
# other, and the lane's two such pairs stand back to back. Four memories
# side by side must fit in a quarter of the arm, which leaves 5.4 um for
# each channel, and the banks' logic mostly goes below the group.
set split [expr {$memory_count == 32}]
set channel_halo $halo
set row_min_width 5
if {$split} {
  # The channels keep rows for the read multiplexers and the memories' hold
  # buffers: with the part's halo and 5 um least row they had none, and the
  # bank logic went under the group at 63% instead of 50%.
  set channel_halo 0.540
  set row_min_width 4
  set channel 5.400
  set pair_width [expr {2 * $memory_width + $channel}]
  set group_width [expr {2 * $pair_width + 0.432}]
}
dict for {lane members} $memories {
  set group_x [snap [expr {$arm_west + $lane * $share + ($share - $group_width) / 2}] 0.432]
  # The R0 memory's pins lie on its west edge. With an M5 track through
  # them, every pin took its via on that one track, and the vias and wires
  # of neighbouring pins broke the spacing rules. 32 nm off the track, the
  # pins are reached as those of the MY memory are.
  set right_x [expr {[snap [expr {$group_x + $memory_width + $channel}] 0.432] + 0.032}]
  set pair_west [list $group_x]
  set pair_east [list $right_x]
  if {$split} {
    set second_x [snap [expr {$right_x + $memory_width}] 0.432]
    lappend pair_west $second_x
    lappend pair_east [expr {[snap [expr {$second_x + $memory_width + $channel}] 0.432] + 0.032}]
    set group_east [expr {[lindex $pair_east 1] + $memory_width}]
  } else {
    set group_east [expr {$right_x + $memory_width}]
  }
  foreach member $members {
    lassign $member position inst
    set y [expr {$position % 2 ? $stack_bottom + $memory_pitch : $stack_bottom}]
    if {$split} {
      set pair [expr {$position / 2}]
      if {[string match *_low [$inst getName]]} {
        place_macro -macro_name [$inst getName] -location [list [lindex $pair_west $pair] $y] -orientation MY -exact
      } else {
        place_macro -macro_name [$inst getName] -location [list [lindex $pair_east $pair] $y] -orientation R0 -exact
      }
    } elseif {$position < 2} {
      place_macro -macro_name [$inst getName] -location [list $group_x $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
  }

  # Bank logic fence
  # The channel between the pin edges, and below the group as many rows as
  # the four banks still need at 50% density. At 60% the fences left most
  # of the band above the partitions empty, while global routing crowded at
  # their lower edges (75 congestion reports against 42) and the routed
  # increment loop had 34 ps less slack.
  set bank_insts {}
  set bank_area 0.0
  foreach inst [$block getInsts] {
    if {[dict exists $bank_lane $inst] && [dict get $bank_lane $inst] eq $lane} {
      lappend bank_insts $inst
      set master [$inst getMaster]
      set twin [scan_twin [$master getName]]
      if {$twin ne ""} {
        set master [$db findMaster [lindex $twin 0]]
      }
      set bank_area [expr {$bank_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set channel_bottom [expr {$stack_bottom - $halo}]
  set channel_area 0.0
  foreach west $pair_west east $pair_east {
    set channel_area [expr {$channel_area + ($east - $west - $memory_width - 2 * $channel_halo) * ($stack_top - $channel_bottom)}]
  }
  # RF64's groups stand 2 um apart, so their fences keep to the smaller halo
  # there; with the part's they overlapped by 0.18 um.
  set below_west [expr {$group_x - $channel_halo}]
  set below_east [expr {$group_east + $channel_halo}]
  set below_height [snap [expr {max(0.0, $bank_area / 0.5 - $channel_area) / ($below_east - $below_west)}] $row_height]
  set region [odb::dbRegion_create $block banks_lane$lane]
  foreach west $pair_west east $pair_east {
    odb::dbBox_create $region [to_dbu [expr {$west + $memory_width + $channel_halo}]] [to_dbu $channel_bottom] \
      [to_dbu [expr {$east - $channel_halo}]] [to_dbu $stack_top]
  }
  if {$below_height > 0} {
    odb::dbBox_create $region [to_dbu $below_west] [to_dbu [expr {$channel_bottom - $below_height}]] \
      [to_dbu $below_east] [to_dbu $channel_bottom]
  }
  set group [odb::dbGroup_create $region banks_lane$lane]
  foreach inst $bank_insts {
    $group addInst $inst
  }
  puts [format "Lane %d memories at x %s and %s, bank logic %.0f um2, %.2f um of rows below" \
    $lane [join [lmap x $pair_west {format %.3f $x}] /] [join [lmap x $pair_east {format %.3f $x}] /] $bank_area $below_height]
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
    if {[$box yMin] > [to_dbu [expr {$lane_y + 1}]]} {
      continue
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$port getName] -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}
# The clock pins are on M4, so they sit on its tracks (0.012 um plus
# multiples of 0.048 um).
set clock_y [expr {0.012 + floor(($notch_y - 0.5 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M4 -location [list [expr {$notch_x + 2.0}] $clock_y]
place_pin -pin_name cfg_clk -layer M4 -location [list [expr {$notch_x + 4.0}] $clock_y]

# The west ports and the lane clocks stand where the pin placer put them
# for release 1.0, because it moves them as the netlist changes and the
# pins are frozen.
source $::env(FLOW_DIR)/travertine_eye_pins.tcl
foreach port [all_inputs] {
  if {[[$block findBTerm [get_name $port]] getFirstPinPlacementStatus] eq "NONE"} {
    error "port [get_name $port] has no place"
  }
}
foreach port [all_outputs] {
  if {[[$block findBTerm [get_name $port]] getFirstPinPlacementStatus] eq "NONE"} {
    error "port [get_name $port] has no place"
  }
}

# Taps
# Rows in the memory channels are under 14 um, where tapcell leaves some
# without a tap, so every row piece that has none gets one at its west end.
# Row pieces under 5 um, as in the gaps between partitions, are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $channel_halo -halo_width_y $halo -row_min_width $row_min_width
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]

# The RF64 channels' smaller halo also leaves row pieces in the gaps
# between partitions, which must stay empty, so those pieces and their end
# caps and taps go again. The gaps get rows of their own further down.
if {$split} {
  set gap_low [to_dbu [expr {$lane_y - $halo}]]
  set gap_high [to_dbu [expr {$lane_y + $lane_height + $halo}]]
  set removed_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $gap_low || [$box yMin] >= $gap_high} {
      continue
    }
    foreach gap $gap_boxes {
      lassign $gap west east
      if {[$box xMin] >= $west && [$box xMax] <= $east} {
        foreach inst [$block getInsts] {
          lassign [$inst getLocation] x y
          if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] && ![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbRow_destroy $row
        incr removed_rows
        break
      }
    }
  }
  puts "Row pieces removed from the gaps between partitions: $removed_rows"
}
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

# Rows in the gaps between partitions
# The partitions, their halos and their gaps take the core's whole width,
# and the placement checker wants a row at every height between the lowest
# and the highest. Each gap gets its rows back once the grid stands, so they
# carry no rails or taps, and its blockage keeps cells out of them.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [to_dbu $margin]} {
    set site [$row getSite]
    set first_orient [$row getOrient]
  }
}
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]
set gap_rows 0
for {set lane 0} {$lane < 3} {incr lane} {
  set gap_west [snap [expr {$margin + $lane * $lane_step + $lane_width}] $site_width]
  set sites [expr {int(floor(($margin + ($lane + 1) * $lane_step - $gap_west) / $site_width + 1e-9))}]
  for {set row 0} {$row < round(($lane_height + 2 * $halo) / $row_height)} {incr row} {
    set y [expr {$lane_y - $halo + $row * $row_height}]
    set index [expr {round(($y - $margin) / $row_height)}]
    odb::dbRow_create $block GAP_${lane}_$row $site [to_dbu $gap_west] [to_dbu $y] \
      [expr {$index % 2 ? $other_orient : $first_orient}] HORIZONTAL $sites [$site getWidth]
    incr gap_rows
  }
}
puts "Rows in the gaps between partitions: $gap_rows"

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
