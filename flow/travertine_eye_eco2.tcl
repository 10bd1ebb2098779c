# ECO 2 on ECO 1's routed top: ECO 1's flops on scan chain 0, metal only
#
# ECO 1 left its 32 new flops (count_refused and saturated of each bank)
# with SI looped to their own QN. Each one goes into chain 0, the core
# clock's chain, between two consecutive chain flops near it: the flop before
# it now feeds its SI, and its QN feeds the SI of the flop after it. Only SI
# pins are reconnected and only the touched nets' wires are rerouted; no cell
# is added, removed, moved or resized.

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
read_db $::env(START)
set ::clock_tree_built 1
# Only scan paths change, so timing here is that of the shift mode.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(RESULTS)/reports

# ECO 1's figures, fillers included: nothing may move, change or go
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Chain 0 as ECO 1 left it
# From the net of scan_in[0], each step finds the one SI pin that the net
# reaches, directly or through buffers (port and hold buffers), and goes on
# from that flop's QN. The chain ends at the net that reaches scan_out[0].
proc si_loads {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [$block findNet "scan_in\[$index\]"]
  if {$net eq "NULL"} {
    error "no net scan_in\[$index\]"
  }
  set order {}
  set seen [dict create]
  while {1} {
    set loads [si_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "chain $index: net [$net getName] reaches [llength $loads] SI pins"
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

set chain [trace_chain 0]
set start_length [llength $chain]
puts "Chain 0 before ECO 2: $start_length flops"

# ECO 1's flops, each with SI on its own QN, directly or through a buffer
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_bank_lane*_pos*.count_refused*} $name] && ![string match {u_bank_lane*_pos*.saturated*} $name]} {
    continue
  }
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    error "$name has no SI"
  }
  # Repair may have buffered the QN net, so the loop can pass a buffer.
  if {[lsearch -exact [si_loads [[$inst findITerm QN] getNet]] $si] < 0} {
    error "$name: SI is not looped to its own QN"
  }
  lappend new_flops $inst
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
if {[llength $new_flops] != 32} {
  error "expected ECO 1's 32 flops, found [llength $new_flops]"
}

# Where each goes
# A flop goes between two consecutive chain flops P and N near it: the
# candidates are the hops with the least detour |P-F| + |F-N| - |P-N| (cell
# origins, Manhattan), so that each lands beside chain neighbours in its
# bank's corner of the arm and no hop crosses the arm. A synchronizer's
# first stage keeps its second stage as its only load, so that pair is never
# split. Flops go in one at a time in name order, each seeing those before
# it.
#
# Reconnection: the new flop's SI takes the net on N's SI (P's QN, or a hold
# buffer behind it), and N's SI takes the new flop's QN net. Each candidate
# is tried in order of detour and kept if the shift-mode hold slack at both
# changed SI pins, at the fast corner on placement estimates, is at least
# HOLD_FLOOR; otherwise it is undone and the next one tried. If none of the
# first CANDIDATES reaches the floor, the one with the best hold is kept.
# Nothing is buffered, so the ECO stays metal only.
set hold_floor 20.0
set candidates 8

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_slack {pin scene delay} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $pin] -scene $scene -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timing path to $pin"
  }
  return $worst
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Insert flop between chain positions i and i+1; returns what undo needs.
proc insert_flop {flop next} {
  set flop_si [$flop findITerm SI]
  set next_si [$next findITerm SI]
  set loop [$flop_si getNet]
  set feed [$next_si getNet]
  set qn [[$flop findITerm QN] getNet]
  $flop_si disconnect
  $flop_si connect $feed
  $next_si disconnect
  $next_si connect $qn
  return [list $flop $next $loop $feed]
}

proc undo_insert {record} {
  lassign $record flop next loop feed
  set flop_si [$flop findITerm SI]
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect $feed
  $flop_si disconnect
  $flop_si connect $loop
}

set stitched {}
set tries_total 0
foreach flop $new_flops {
  set costs {}
  for {set i 0} {$i + 1 < [llength $chain]} {incr i} {
    set a [lindex $chain $i]
    set b [lindex $chain [expr {$i + 1}]]
    if {[string match {*u_sync.stage1*} [$a getName]]} {
      continue
    }
    lappend costs [list $i [expr {[distance $a $flop] + [distance $flop $b] - [distance $a $b]}]]
  }
  set costs [lrange [lsort -integer -index 1 $costs] 0 [expr {$candidates - 1}]]
  set chosen ""
  set best ""
  set tries 0
  foreach entry $costs {
    lassign $entry i cost
    set next [lindex $chain [expr {$i + 1}]]
    set record [insert_flop $flop $next]
    incr tries
    estimate_parasitics -placement
    set hold [expr {min([pin_slack "[$flop getName]/SI" fast min], [pin_slack "[$next getName]/SI" fast min])}]
    undo_insert $record
    if {$best eq "" || $hold > [lindex $best 2]} {
      set best [list $i $cost $hold]
    }
    if {$hold >= $hold_floor} {
      set chosen [list $i $cost $hold]
      break
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  incr tries_total $tries
  lassign $chosen i cost hold
  set previous [lindex $chain $i]
  set next [lindex $chain [expr {$i + 1}]]
  lassign [insert_flop $flop $next] - - loop feed
  touch $loop
  touch $feed
  touch [[$flop findITerm QN] getNet]
  set chain [linsert $chain [expr {$i + 1}] $flop]
  lappend stitched [list $flop $cost $hold $tries]
  puts [format "ECO 2: %s between %s and %s, detour %.1f um, estimated hold %.1f ps, candidate %d" \
    [$flop getName] [$previous getName] [$next getName] [expr {double($cost) / $dbu}] $hold $tries]
}
puts "ECO 2 edits: [expr {2 * [llength $stitched]}] SI pins reconnected, [dict size $touched] nets touched,\
  $tries_total placements tried"

# The chain again, from the netlist as it now stands
set end_chain [trace_chain 0]
if {[llength $end_chain] != $start_length + 32} {
  error "chain 0 has [llength $end_chain] flops after ECO 2, expected [expr {$start_length + 32}]"
}
foreach flop $new_flops {
  if {[lsearch -exact $end_chain $flop] < 0} {
    error "[$flop getName] is not on chain 0"
  }
}
set end_names {}
foreach inst $end_chain {
  lappend end_names [$inst getName]
}
set chain_names {}
foreach inst $chain {
  lappend chain_names [$inst getName]
}
if {$end_names ne $chain_names} {
  error "chain 0 as traced differs from the planned order"
}

# Routes of the touched nets
set rerouted 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

set_thread_count [expr {[info exists ::env(PNR_ROUTE_THREADS)] ? $::env(PNR_ROUTE_THREADS) : 4}]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(RESULTS)/reports/eco2_route_drc.rpt
check_placement

# Changes against ECO 1
set added 0
set moved 0
set resized 0
set end_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr end_count
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] location start_master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$start_master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $start_places] + $added - $end_count}]

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

drt::check_drc -output_file $::env(RESULTS)/reports/final_drc.rpt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef

# Stitch record: each new flop, its neighbours, the hops' lengths and the
# shift-mode slack at the two SI pins that changed, on the extracted wires
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set file [open $::env(RESULTS)/reports/eco2_changes.rpt w]
puts $file "ECO 2 changes against ECO 1's final database (fillers included)"
puts $file "cells at the start [dict size $start_places], at the end $end_count"
puts $file "cells added $added, removed $removed, moved $moved, resized $resized"
puts $file "nets rerouted $rerouted"
puts $file "chain 0: $start_length flops before, [llength $end_chain] after"
close $file

set file [open $::env(RESULTS)/reports/eco2_stitch.rpt w]
puts $file "ECO 2 stitch: new flop, chain 0 position after ECO 2, flop before, flop after, hop lengths (um),\
  shift-mode slack (ps) at the new flop's SI and at the next flop's SI: setup at slow, hold at fast"
set added_wire 0.0
set worst_hold ""
foreach flop $new_flops {
  set position [lsearch -exact $end_chain $flop]
  set previous [lindex $end_chain [expr {$position - 1}]]
  set next [lindex $end_chain [expr {$position + 1}]]
  set in_hop [microns [distance $previous $flop]]
  set out_hop [microns [distance $flop $next]]
  set added_wire [expr {$added_wire + $in_hop + $out_hop - [microns [distance $previous $next]]}]
  set slacks {}
  foreach pin [list "[$flop getName]/SI" "[$next getName]/SI"] {
    set hold [pin_slack $pin fast min]
    lappend slacks [pin_slack $pin slow max] $hold
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  puts $file [format "%-40s %5d  after %-44s before %-44s %6.1f %6.1f  SI %7.1f %6.1f  next SI %7.1f %6.1f" \
    [$flop getName] [expr {$position + 1}] [$previous getName] [$next getName] $in_hop $out_hop {*}$slacks]
}
puts $file [format "detour added by the stitch (cell origins, Manhattan): %.1f um" $added_wire]
puts $file [format "worst shift-mode hold at the changed SI pins, fast: %.1f ps" $worst_hold]
close $file
puts [exec cat $::env(RESULTS)/reports/eco2_changes.rpt]
puts [exec cat $::env(RESULTS)/reports/eco2_stitch.rpt]

set ::env(STAGE) final_shift
source $::env(FLOW_DIR)/travertine_eye_report.tcl
