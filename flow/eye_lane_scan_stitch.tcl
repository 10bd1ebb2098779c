# Lane partition: scan chains by location, scan enable tree and port buffers

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/global_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of a flop
# Walks back from the clock pin through buffers, inverters and clock gates
# to the port, so the clock gate's flops count for the clock that feeds it.
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock
set flops {lane_clk {} core_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

# Chain units
# A synchronizer's first stage is always followed by its second, so its
# output feeds nothing but the next flop of the pair, and no chain can end
# on it. Each pair is placed in the order at the first stage's location.
proc chain_units {insts} {
  set block [ord::get_db_block]
  set paired {}
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string first .stage1 $name] < 0} {
      continue
    }
    set second_name [string map {.stage1 .q} $name]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
      error "no second stage $second_name for $name"
    }
    dict set paired $second_name 1
    lappend units [list $inst $second]
  }
  foreach inst $insts {
    set name [$inst getName]
    if {[string first .stage1 $name] >= 0 || [dict exists $paired $name]} {
      continue
    }
    lappend units [list $inst]
  }
  return $units
}

# Serpentine order
# Upright strips of 6 um, west to east, down the first and up the next. With
# an even number of strips each chain starts and ends at the north edge,
# where its scan ports are.
proc serpentine {units strip_width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strips [expr {int(ceil(double([$die dx]) / $strip_width))}]
  if {$strips % 2} {
    incr strips
  }
  set width [expr {double([$die dx]) / $strips}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set strip [expr {min($strips - 1, int(($x - [$die xMin]) / $width))}]
    set along [expr {$strip % 2 ? $y : -$y}]
    lappend keyed [list $strip $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Stitching
# ASAP7's scan flops have only QN, so every link inverts, and test patterns
# have to allow for one inversion at each flop of a chain.
set strip_width [expr {round(6.0 * $dbu)}]
set chain 0
foreach clock {lane_clk core_clk} {
  set units [serpentine [chain_units [dict get $flops $clock]] $strip_width]

  # The last unit must be a plain flop, never a synchronizer pair.
  if {[llength [lindex $units end]] > 1} {
    for {set i [expr {[llength $units] - 2}]} {$i >= 0} {incr i -1} {
      if {[llength [lindex $units $i]] == 1} {
        set last [lindex $units $i]
        set units [lreplace $units $i $i]
        lappend units $last
        break
      }
    }
  }
  set order [concat {*}$units]

  # buffer_ports gives the scan input its port buffer below.
  set first_net [$block findNet scan_in\[$chain\]]
  set previous $first_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Scan output: the port buffer that held the constant now takes the last flop.
  set scan_out [$block findNet scan_out\[$chain\]]
  set out_buffer ""
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![is_buffer $out_buffer]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous

  puts [format "Chain %d on %s: %d flops, %d synchronizer pairs, from %s to %s" \
    $chain $clock [llength $order] [expr {[llength $order] - [llength $units]}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}

# Tie cells left without a load once the scan outputs are taken off them
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "Removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Port buffers
# Scan enable and test mode are held by case analysis, which buffer_ports
# skips, so they get their buffers by hand.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_R

# Scan enable tree
# repair_design leaves nets under case analysis alone unless told, and
# scan_en reaches every flop, so it is buffered here as a tree by slew and
# load.
estimate_parasitics -placement
repair_design -case_ports

# Walk the tree from the port through its buffers and inverter pairs.
set nets [list [[$block findBTerm scan_en] getNet]]
set enable_buffers 0
set enable_pins 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "Scan enable tree: $enable_buffers buffers, $enable_pins SE pins, widest fanout $widest"
if {$enable_pins != [llength [dict get $flops lane_clk]] + [llength [dict get $flops core_clk]]} {
  error "scan enable reaches $enable_pins of the scan flops"
}

global_connect

write_db $::env(RESULTS)/stitch.odb
write_def $::env(RESULTS)/stitch.def
