# ECO 1 on the release's routed top: saturation flags in STATUS[31:16]

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
source $::env(FLOW_DIR)/scan_twins.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(RESULTS)/reports

# Release figures
# Fillers are counted apart, since the ECO removes and places them again.
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}
set start_cells [dict size $start_places]

global_route -start_incremental

# Edits
# Names from the netlist may carry their brackets escaped in the database.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set method [expr {$kind eq "net" ? "findNet" : "findInst"}]
  set found [$block $method $name]
  if {$found eq "NULL"} {
    set found [$block $method [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "no $kind $name in the database"
  }
  return $found
}

set eco_nets {}
set eco_cells {}
set eco_registers {}
set clock_groups [dict create]
set touched_nets {}
set removed 0

proc eco_net {name} {
  lappend ::eco_nets [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc eco_connect {inst pins} {
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    eco_attach $iterm [eco_find net $net_name]
  }
}

# The clock tree's nets are dont_touch, so the mark is lifted for the
# connection alone.
proc eco_attach {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
  dict set ::touched_nets [$net getName] $net
}

proc eco_gate {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  eco_connect $inst $pins
  lappend ::eco_cells $inst
}

# A new flop becomes the scan twin of its master, like every flop of the
# release. Its SI is looped back to its own QN, as the scan swap leaves a flop
# before stitching, so it stays off the chains.
proc eco_clock_group {name flops} {
  set insts {}
  foreach flop $flops {
    lappend insts [eco_find inst $flop]
  }
  dict set ::clock_groups $name $insts
}

proc eco_register {name master pins group} {
  lassign [scan_twin $master] twin
  if {$twin eq ""} {
    error "$name: $master has no scan twin"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $twin] $name]
  eco_connect $inst $pins
  eco_connect $inst [list SI [dict get $pins QN]]
  lappend ::eco_cells $inst
  lappend ::eco_registers [list $inst [dict get $::clock_groups $group]]
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[eco_find inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  dict set ::touched_nets [$old getName] $old
  $iterm disconnect
  eco_connect [$iterm getInst] [list $pin $net_name]
}

proc eco_remove {inst_name} {
  set inst [eco_find inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched_nets [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(EDITS)

# Nets left with nothing on them go with their wires.
set dropped_nets 0
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "ECO edits: [llength $eco_cells] cells added ([llength $eco_registers] flops), $removed removed,\
  [llength $eco_nets] nets added, $dropped_nets nets dropped"

# Starting places
# Each new cell starts at the mean of its nets, each net taken at the mean of
# its other placed pins. A net with many loads (a reset, a select) counts only
# at its driver, or it would pull the cell to the middle of the die.
set placed [dict create]
foreach inst $eco_cells {
  dict set placed [$inst getName] 0
}

proc net_point {net inst} {
  set points {}
  set driver ""
  foreach other [$net getITerms] {
    set neighbour [$other getInst]
    if {$neighbour eq $inst} {
      continue
    }
    set name [$neighbour getName]
    if {[dict exists $::placed $name] && ![dict get $::placed $name]} {
      continue
    }
    lappend points [$neighbour getLocation]
    if {[$other isOutputSignal]} {
      set driver [$neighbour getLocation]
    }
  }
  if {[llength [$net getITerms]] > 16} {
    return [expr {$driver eq "" ? {} : [list $driver]}]
  }
  return $points
}

proc centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set points [net_point $net $inst]
    if {[llength $points] == 0} {
      continue
    }
    set net_x 0
    set net_y 0
    foreach point $points {
      lassign $point x y
      incr net_x $x
      incr net_y $y
    }
    incr sum_x [expr {$net_x / [llength $points]}]
    incr sum_y [expr {$net_y / [llength $points]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach inst $eco_cells {
    if {[dict get $placed [$inst getName]]} {
      continue
    }
    set point [centre $inst]
    if {[llength $point]} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
foreach inst $eco_cells {
  if {![dict get $placed [$inst getName]]} {
    error "no placed neighbour for [$inst getName]"
  }
}

# A few more passes take the new neighbours in as well, so that a chain of
# new gates does not bunch at one end.
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $eco_cells {
    $inst setLocation {*}[centre $inst]
  }
}

# Clock leaf and scan enable of the new flops
# Each flop takes the leaf of its clock whose buffer is nearest, and the scan
# enable of a flop on that leaf. This runs again once the flops are
# legalized, because the clock pins' slew follows the wire from the leaf buffer.
proc attach_clock {inst siblings} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach sibling $siblings {
    set leaf [[$sibling findITerm CLK] getNet]
    set source $sibling
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    lassign [$source getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  foreach pin {CLK SE} {
    set iterm [$inst findITerm $pin]
    set net [[$best findITerm $pin] getNet]
    if {[$iterm getNet] ne $net} {
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
      }
      eco_attach $iterm $net
    }
  }
}
foreach entry $eco_registers {
  attach_clock {*}$entry
}

# Room for the new cells
# Fillers go and come back at the end, with their own prefix.
remove_fillers

# Legalize the added cells alone
# Every cell of the release is LOCKED from here through repair and PLACED
# again after the last detailed_placement, so that only added cells move.
# Repair shifts neighbours of its buffers by a site otherwise.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement

# Timing of the new paths
# The release's cells and every net that the edits left alone are dont_touch
# here, so that repair can only size the added cells and buffer the nets that
# they drive or load. Hold repair on placement estimates otherwise buffers
# paths of the release that met at sign-off.
set untouched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
foreach object $untouched {
  $object setDoNotTouch 0
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach entry $eco_registers {
  attach_clock {*}$entry
}

# Repair's buffers take the ECO's prefix, so that the ECO's cells share one
# name. The new flops keep theirs, which the equivalence check pairs.
set new_flops [dict create]
foreach entry $eco_registers {
  dict set new_flops [[lindex $entry 0] getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && ![dict exists $new_flops $name] && ![string match eco1_* $name]
      && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst rename eco1_$name
  }
}

# Every net of an added cell is rerouted.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}

# Routes of every net whose pins changed or moved
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

estimate_parasitics -global_routing
set ::env(STAGE) eco1_global_route
source $::env(FLOW_DIR)/travertine_eye_report.tcl

set_thread_count [expr {[info exists ::env(PNR_ROUTE_THREADS)] ? $::env(PNR_ROUTE_THREADS) : 4}]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(RESULTS)/reports/eco1_route_drc.rpt

# Final database, as the release's final stage writes it
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set added 0
set moved 0
set resized 0
set end_names {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match FILLER* $master_name]} {
    continue
  }
  set name [$inst getName]
  dict set end_names $name 1
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] location start_master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$start_master ne $master_name} {
    incr resized
  }
}
set file [open $::env(RESULTS)/reports/eco1_changes.rpt w]
puts $file "ECO 1 changes against the release's final database"
puts $file "cells at the start $start_cells, at the end [dict size $end_names] (fillers aside)"
puts $file "cells added $added, removed $removed, moved $moved, resized $resized"
puts $file "nets added [llength $eco_nets], dropped $dropped_nets, rerouted $rerouted"
close $file
puts [exec cat $::env(RESULTS)/reports/eco1_changes.rpt]

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

drt::check_drc -output_file $::env(RESULTS)/reports/final_drc.rpt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef

set ::env(STAGE) final
source $::env(FLOW_DIR)/travertine_eye_report.tcl
source $::env(FLOW_DIR)/travertine_eye_clock_report.tcl
