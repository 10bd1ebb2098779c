# Floorplan and scan targets of a placed level: DESIGN, DB (an OpenROAD database)

read_db $::env(DB)
set design $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Targets
# The utilization band allows for the buffers of timing-driven placement and
# repair on top of the starting figure.
if {$design eq "eye_lane"} {
  set target_utilization 58.0
  set top_layer M6
  set supply_layer M6
} else {
  set target_utilization 52.0
  set top_layer M7
  set supply_layer M9
}
set utilization_band {-1.0 5.0}

set die [$block getDieArea]
set core [$block getCoreArea]

# Notch
# At the top the synthesizer's corner is 35% of the width by 40% of the
# height, snapped to the site and row grid, and must be closed to cells on
# every metal.
set notch ""
if {$design eq "travertine_eye"} {
  set notch_x [expr {ceil(0.65 * [$die xMax] / 54.0 - 1e-9) * 54}]
  set notch_y [expr {ceil(0.60 * [$die yMax] / 270.0 - 1e-9) * 270}]
  set notch [odb::Rect]
  $notch init [expr {int($notch_x)}] [expr {int($notch_y)}] [$die xMax] [$die yMax]

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] &&
        [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend failures "notch: no hard placement blockage covers it"
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] &&
        [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
      lappend failures "notch: no obstruction on $layer"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} {
      lappend failures "notch: row [$row getName] reaches into it"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch]} {
      lappend failures "notch: [$inst getName] lies in it"
    }
  }
}

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# At the top the area is the L's core, the core less its overlap with the notch.
set area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$design eq "travertine_eye"} {
  set overlap_x [expr {min([$core xMax], [$notch xMax]) - max([$core xMin], [$notch xMin])}]
  set overlap_y [expr {min([$core yMax], [$notch yMax]) - max([$core yMin], [$notch yMin])}]
  set area [expr {$area - [um $overlap_x] * [um $overlap_y]}]
}
set utilization [expr {100.0 * $cell_area / $area}]
set low [expr {$target_utilization + [lindex $utilization_band 0]}]
set high [expr {$target_utilization + [lindex $utilization_band 1]}]
if {$utilization < $low || $utilization > $high} {
  lappend failures [format "utilization: %.1f%%, outside %.1f to %.1f%%" $utilization $low $high]
}

# Pin sides
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend failures "pins: $name is not placed"
    continue
  }
  set edge [edge_of $bterm]
  if {$design eq "eye_lane"} {
    if {[regexp {^(lane_clk|lane_rst_n|adc_data\[|adc_valid|phase_code\[)} $name]} {
      set wanted south
    } else {
      set wanted north
    }
  } elseif {[regexp {^lane([0-3])_} $name -> lane]} {
    set wanted south
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set partition [[$block findInst u_lane$lane] getBBox]
    if {[$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} {
      lappend failures "pins: $name is not under u_lane$lane"
    }
  } elseif {$name in {core_clk cfg_clk}} {
    set wanted inside
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {hypot([$box xMin] - [$notch xMin], [$box yMax] - [$notch yMin])}]
    if {[um $distance] > 10.0} {
      lappend failures [format "pins: %s is %.1f um from the notch's inner corner" $name [um $distance]]
    }
  } else {
    set wanted west
  }
  if {$edge ne $wanted} {
    lappend failures "pins: $name is on the $edge edge, not $wanted"
  }
}

# Macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
    lappend failures "macros: [$inst getName] is in [$inst getOrient]"
  }
}

# Routing layers
# The stored signal range and every pin shape must stay at or below the
# level's top layer, and the supply pins must be on their own layer.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  set stored [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  lappend failures "layers: signals route up to $stored, not $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          lappend failures "layers: supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend failures "layers: [$bterm getName] on [$layer getName]"
      }
    }
  }
}

# Scan flops
# Every flop with a scan twin in the kit must have been swapped. Only
# flops with an asynchronous set or reset, which have no twin, stay plain.
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q(N?)x[1-4]_ASAP7_75t_} $master]} {
    incr plain
    if {$plain <= 10} {
      lappend failures "scan: [$inst getName] is a plain $master"
    }
  } elseif {[regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master]} {
    incr scan
  }
}
if {$plain > 10} {
  lappend failures "scan: and [expr {$plain - 10}] more plain flops"
}
if {$scan == 0} {
  lappend failures "scan: no scan flop"
}

puts [format "%s: utilization %.1f%% (target %.0f%%), %d scan flops, %d plain" \
  $design $utilization $target_utilization $scan $plain]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "$design: [llength $failures] floorplan checks failed"
}
puts "$design: floorplan checks passed"
