# Top clock trees

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
source $::env(FLOW_DIR)/travertine_eye_fences.tcl
read_db $::env(RESULTS)/stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed, untouchable buffer at x, y um that drives a new net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# Memory clock gates off the tree
# The tree builder gives macros a tree of their own, which clocked the
# memories about 150 ps ahead of their banks. Each memory port's clock gate
# is taken off now, and is fed beside its bank's leaves once the tree stands.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set memories {}
set memory_gates {}
set memory_split 0
foreach inst [$block getInsts] {
  if {[string match *.u_macro_low [$inst getName]]} {
    set memory_split 1
  }
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    foreach pin {wclk rclk} {
      set gate [net_driver [[$inst findITerm $pin] getNet]]
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/$pin has no clock gate"
      }
      [$gate findITerm CLK] disconnect
      dict lappend memory_gates [$inst getName] $gate
    }
    lappend memories $inst
  }
}

# core_clk trunk
# The port is at the notch's inner corner and the far partition 200 um west
# of it. The trunk runs west across the band, under the memory groups, as a
# binary tree on a line: from a root at the port to the middle of the groups,
# then to the middle of each pair of groups, then to a tap under each group.
# Every tap is the same wire length and the same number of cells from the
# port, and every core_clk sink goes to the tap of its column.
set core_net [$block findNet core_clk]
lassign [pin_center [lindex [$core_net getBTerms] 0]] port_x port_y
# The trunk runs 7.83 um under the arm, the notch's south edge.
set notch_y 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set notch_y [$box yMin]
  }
}
if {$notch_y == 0} {
  error "no notch blockage found"
}
set trunk_y [expr {round($notch_y / double($dbu) * 1000 - 7830) / 1000.0}]
set columns {}
for {set lane 0} {$lane < 4} {incr lane} {
  set edges {}
  foreach memory $memories {
    if {[string match u_bank_lane${lane}_pos* [$memory getName]]} {
      lappend edges [[$memory getBBox] xMin] [[$memory getBBox] xMax]
    }
  }
  set edges [lsort -integer $edges]
  lappend columns [expr {([lindex $edges 0] + [lindex $edges end]) / 2.0 / $dbu}]
}
set pair_west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set pair_east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set middle [expr {($pair_west + $pair_east) / 2}]

# The partitions' pins leave the tree too. Each gets a branch of its own
# from its tap once the tree stands, so that it arrives earlier than the
# top's registers by about the partition's own insertion.
set sinks {}
set partition_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "eye_lane"} {
    lappend partition_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
set root_net [trunk_buffer core_clk_root $trunk_master [expr {$port_x / double($dbu) - 3.0}] $trunk_y $core_net]
set middle_net [trunk_buffer core_clk_middle $trunk_master $middle $trunk_y $root_net]
set west_net [trunk_buffer core_clk_west $trunk_master $pair_west $trunk_y $middle_net]
set east_net [trunk_buffer core_clk_east $trunk_master $pair_east $trunk_y $middle_net]
set taps {}
foreach lane {0 1 2 3} parent [list $west_net $west_net $east_net $east_net] {
  lappend taps [trunk_buffer core_clk_tap$lane $trunk_master [lindex $columns $lane] $trunk_y $parent]
}

# Each sink goes to the tap nearest in x; the borders lie midway between taps.
proc column_of {x columns} {
  set column 0
  for {set next 1} {$next < [llength $columns]} {incr next} {
    if {$x > ([lindex $columns [expr {$next - 1}]] + [lindex $columns $next]) / 2} {
      set column $next
    }
  }
  return $column
}
foreach iterm $sinks {
  set column [column_of [expr {[lindex [pin_center $iterm] 0] / double($dbu)}] $columns]
  $iterm disconnect
  $iterm connect [lindex $taps $column]
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# cfg_clk trunk
# The configuration registers sit at the west end of the band. Their trunk
# has as many cells as the core clock's, so that the two arrive together.
set cfg_net [$block findNet cfg_clk]
lassign [pin_center [lindex [$cfg_net getBTerms] 0]] cfg_x cfg_y
set cfg_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$cfg_net getITerms] {
  lappend cfg_sinks $iterm
  lassign [pin_center $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / [llength $cfg_sinks] / $dbu}]
set center_y [expr {$sum_y / [llength $cfg_sinks] / $dbu}]
set start_x [expr {$cfg_x / double($dbu) - 3.0}]
set step_x [expr {($start_x - $center_x) / 3}]
set step_y [expr {($trunk_y - 2.7 - $center_y) / 3}]
set net $cfg_net
foreach {name stage} {root 0 near 1 far 2 tap 3} {
  set net [trunk_buffer cfg_clk_$name $trunk_master [expr {$start_x - $stage * $step_x}] \
    [expr {$trunk_y - 2.7 - $stage * $step_y}] $net]
}
set cfg_tap $net
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect $cfg_tap
}

# Gated configuration registers
# The gate leaves the tap's tree and gets a cell of its own from the tap
# once the tree stands, so that its registers can be balanced against the
# others like a tap.
set gated {}
set gates {}
set port_gates [concat {*}[dict values $memory_gates]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && $inst ni $port_gates} {
    lappend gated [[$inst findITerm GCLK] getNet]
    [$inst findITerm CLK] disconnect
    lappend gates $inst
  }
}

# Lane clocks
# The top has no register on a lane clock: each port feeds its partition's
# pin alone. A buffer in the port rows under the partition drives it.
for {set lane 0} {$lane < 4} {incr lane} {
  set pin [[$block findInst u_lane$lane] findITerm lane_clk]
  lassign [pin_center $pin] x y
  set net [$pin getNet]
  $pin disconnect
  set output [trunk_buffer lane${lane}_clk_buffer $trunk_master [expr {$x / double($dbu) - 0.6}] 2.7 $net]
  $pin connect $output
}

join_fences
detailed_placement
foreach inst [$block getInsts] {
  if {[string match *clk_root [$inst getName]] || [string match core_clk_* [$inst getName]] ||
      [string match cfg_clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees below the taps
set tree_nets [concat $taps [list $cfg_tap] $gated]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none

# RF64 leaves inside the bank fences
# The tree builder keeps its buffers out of the fences, and in RF64, whose
# fences fill the arm, leaves of registers in the channels landed up to 60 um
# away and clocked them 60 to 80 ps late. A leaf whose registers all belong
# to one fence joins it and moves to their centre, and the legalizer then
# finds it a place among them.
if {$memory_split} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set fences {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      dict set fences [[$iterm getInst] getGroup] 1
      lassign [pin_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    set fence [lindex [dict keys $fences] 0]
    if {$count && [dict size $fences] == 1 && $fence ne "NULL"} {
      $fence addInst $inst
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr moved
    }
  }
  puts "Leaves moved into their registers' fence: $moved"
}

# Memory clock gates onto the register tree
# Both gates of a memory sit beside the driver of the net that feeds the
# bank's nearest leaf, behind a small buffer of their own that is fed beside
# the driver one level up, so that the buffer and gate stand in for the two
# levels above a register. Hung on the tree's own nets, the gates slowed the
# bank's leaves by up to 40 ps. The RTL's gate is the smallest, which drives
# the macro's 25 fF clock pin with 160 ps of slew, so each is sized up.
set port_gate_master [$db findMaster ICGx8DC_ASAP7_75t_R]
set memory_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(u_bank_lane[0-3]_pos[0-3])\.} [[$iterm getInst] getName] -> bank]} {
      dict lappend leaves $bank $inst
      break
    }
  }
}
foreach memory $memories {
  regexp {^(u_bank_lane[0-3]_pos[0-3])\.} [$memory getName] -> bank
  lassign [pin_center [$memory findITerm wclk]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $bank] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed_driver [net_driver [[$best findITerm A] getNet]]
  lassign [$feed_driver getLocation] feed_x feed_y
  set upper_driver [net_driver [[$feed_driver findITerm A] getNet]]
  lassign [$upper_driver getLocation] upper_x upper_y
  set net [trunk_buffer [$memory getName]_clk $memory_master [expr {$upper_x / double($dbu)}] \
    [expr {$upper_y / double($dbu)}] [[$upper_driver findITerm A] getNet]]
  foreach gate [dict get $memory_gates [$memory getName]] {
    $gate swapMaster $port_gate_master
    $gate setLocation $feed_x $feed_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
  }
  puts [format "%s gated beside %s" [$memory getName] [$best getName]]
}

foreach inst $gates {
  lassign [$inst getLocation] x y
  [$inst findITerm CLK] connect [trunk_buffer cfg_clk_gate $trunk_master [expr {$x / double($dbu) + 1.0}] \
    [expr {$y / double($dbu)}] $cfg_tap]
}

# Partitions onto their taps
# A buffer at the tap drives the wire down to a second one at the pin, with
# one small delay cell between them. The partition's registers then come
# about its own insertion after the pin, level with the top's registers.
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach iterm $partition_pins {
  set column [column_of [expr {[lindex [pin_center $iterm] 0] / double($dbu)}] $columns]
  set name [[$iterm getInst] getName]_core_clk
  lassign [pin_center $iterm] pin_x pin_y
  set net [trunk_buffer ${name}_far $trunk_master [lindex $columns $column] [expr {$trunk_y - 2.7}] [lindex $taps $column]]
  set net [trunk_buffer ${name}_delay $delay_master [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 2.0}] $net]
  set net [trunk_buffer $name $trunk_master [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.5}] $net]
  $iterm connect $net
  puts "[[$iterm getInst] getName]/core_clk on core_clk_tap$column"
}
join_fences
detailed_placement

# Balance across taps
# The tree builder balances each tap's tree alone, and they come out up to
# 80 ps apart. The earliest tap, the configuration clock's among them, gets
# one more cell at a time until every tap's mean arrival at the slow corner
# lies within 16 ps of the latest one's.
proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
proc tap_sinks {tap others} {
  set pins {}
  set todo [list [[[ord::get_db_block] findInst $tap] findITerm Y]]
  while {[llength $todo]} {
    set todo [lassign $todo output]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $others} {
        continue
      }
      set next [$inst findITerm Y]
      if {$next eq "NULL"} {
        set next [$inst findITerm GCLK]
      }
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend todo $next
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}
set tap_clocks {core_clk_tap0 core_clk core_clk_tap1 core_clk core_clk_tap2 core_clk
  core_clk_tap3 core_clk cfg_clk_tap cfg_clk cfg_clk_gate cfg_clk}
set tap_pins {}
dict for {tap clock} $tap_clocks {
  dict set tap_pins $tap [tap_sinks $tap [dict keys $tap_clocks]]
}
# The first cell after a tap drives its tree, so it is as strong as the
# tap; later ones drive one cell and add about 20 ps each.
# The RF64 top's trees below the taps are about 80 ps shorter than the
# part's, which left the partitions' registers 100 ps after the top's. There
# each partition's own registers take part in the balance like a tap: the
# pin's arrival and the partition's insertion from its report.
set rounds 16
set window 16.0
set partition_inside 0.0
if {$memory_split} {
  # With ten branches and delay cells of about 23 ps, a 16 ps window was
  # never met and the whole tree climbed by 150 ps.
  set rounds 40
  set window 30.0
  set file [open $::env(LANE_REPORT)]
  if {![regexp {Clock core_clk\nrise -> rise\n.*?\n *([0-9.]+) +([0-9.]+) latency} [read $file] -> low high]} {
    error "no core_clk latency in $::env(LANE_REPORT)"
  }
  close $file
  set partition_inside [expr {($low + $high) / 2}]
}
set delayed {}
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {tap clock} $tap_clocks {
    dict set means $tap [mean_arrival [lrange [dict get $tap_pins $tap] 0 200] $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$memory_split} {
    foreach iterm $partition_pins {
      set name [[$iterm getInst] getName]
      dict set means $name [expr {[mean_arrival [list $name/core_clk] core_clk] + $partition_inside}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "Tap means at the slow corner: [dict map {tap mean} $means {format %.1f $mean}]"
  set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
  if {$latest - [dict get $means $earliest] < $window} {
    break
  }
  # An RF64 partition, when earliest, gets one delay cell ahead of the
  # buffer that drives its branch. Lane 3's branch is the longest (144 um
  # from its column's tap), so the others and the taps are brought up to it.
  if {[string match u_lane* $earliest]} {
    set far [$block findInst ${earliest}_core_clk_far]
    set input [$far findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$far getLocation] x y
    $input connect [trunk_buffer [$far getName]_delay$round $delay_master [expr {$x / double($dbu) - 1.0}] \
      [expr {$y / double($dbu)}] $net]
    join_fences
    detailed_placement
    continue
  }
  set tap $earliest
  set tap_inst [$block findInst $tap]
  set output [[$tap_inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $tap_inst && ![string match u_lane*_core_clk_far* [$load getName]] &&
        [$load getName] ne "cfg_clk_gate"} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  lassign [$tap_inst getLocation] x y
  set master [expr {[dict exists $delayed $tap] ? $delay_master : $trunk_master}]
  dict set delayed $tap 1
  set net [trunk_buffer ${tap}_delay$round $master [expr {$x / double($dbu) + 1.0}] \
    [expr {$y / double($dbu)}] $output]
  foreach iterm $loads {
    $iterm connect $net
  }
  join_fences
  detailed_placement
}

# RF64 memory clock feeds
# The RF64 top's trees below the taps are one or two cells deep, so the
# driver two levels above a bank's leaf is often a trunk cell ahead of its
# tap, and such memories were clocked 120 ps before the others. Fed from
# the root of their column's tree instead, they came 70 ps after the
# registers, because of the wire up to their pins, and fed from the tap's
# delay cells they slowed the registers behind them. Each column therefore
# gets a chain of its own for the memories: a strong buffer on the tap's
# output and six BUFx4 after it, about 20 ps each. Each memory's buffer is
# first fed from the chain's end, its delay to the pins is measured, and it
# is then moved to the point of the chain (the trunk cell ahead of the tap,
# the tap, or a cell of the chain) whose output arrives closest to the
# column's mean less that delay.
if {$memory_split} {
  set chain_master [$db findMaster BUFx4_ASAP7_75t_R]
  set chains {}
  for {set column 0} {$column < 4} {incr column} {
    set tap_inst [$block findInst core_clk_tap$column]
    lassign [$tap_inst getLocation] x y
    set net [[$tap_inst findITerm Y] getNet]
    set chain [list [net_driver [[$tap_inst findITerm A] getNet]] $tap_inst]
    foreach step {0 1 2 3 4 5 6} {
      set master [expr {$step ? $chain_master : $trunk_master}]
      set net [trunk_buffer core_clk_tap${column}_memories$step $master [expr {$x / double($dbu) + 1.0 + $step}] \
        [expr {$y / double($dbu) - 2.7}] $net]
      lappend chain [$block findInst core_clk_tap${column}_memories$step]
    }
    dict set chains $column $chain
  }
  set memory_column {}
  foreach memory $memories {
    set column [column_of [expr {[lindex [pin_center [$memory findITerm wclk]] 0] / double($dbu)}] $columns]
    dict set memory_column $memory $column
    set feed [[$block findInst [$memory getName]_clk] findITerm A]
    $feed disconnect
    $feed connect [[[lindex [dict get $chains $column] end] findITerm Y] getNet]
  }
  join_fences
  join_fences
  detailed_placement
  # A second pass measures again with the loads that the first pass left on
  # the chain, which made its cells about 25 ps slower. Placement parasitics
  # read the memories' long clock wires (57 to 85 um, routed on M5 to M7)
  # slower than extraction does: memories level with their registers here
  # came 26 to 44 ps before them after routing. So they aim 40 ps later.
  set memory_lag 40.0
  foreach pass {1 2} {
    estimate_parasitics -placement
    set column_means {}
    set chain_arrivals {}
    for {set column 0} {$column < 4} {incr column} {
      dict set column_means $column [mean_arrival [lrange [dict get $tap_pins core_clk_tap$column] 0 200] core_clk]
      dict set chain_arrivals $column [lmap cell [dict get $chains $column] {
        mean_arrival [list [$cell getName]/Y] core_clk}]
    }
    set chosen {}
    foreach memory $memories {
      set column [dict get $memory_column $memory]
      set buffer [$memory getName]_clk
      set pins [list [$memory getName]/rclk [$memory getName]/wclk]
      set branch [expr {[mean_arrival $pins core_clk] - [mean_arrival [list $buffer/A] core_clk]}]
      set wanted [expr {[dict get $column_means $column] - $branch + $memory_lag}]
      set best 0
      set arrivals [dict get $chain_arrivals $column]
      for {set index 1} {$index < [llength $arrivals]} {incr index} {
        if {abs([lindex $arrivals $index] - $wanted) < abs([lindex $arrivals $best] - $wanted)} {
          set best $index
        }
      }
      dict set chosen $memory $best
      puts [format "Pass %d, %s: %.1f ps to its pins, fed from %s (%.1f ps, wanted %.1f)" $pass [$memory getName] $branch \
        [[lindex [dict get $chains $column] $best] getName] [lindex $arrivals $best] $wanted]
    }
    dict for {memory best} $chosen {
      set feed [[$block findInst [$memory getName]_clk] findITerm A]
      $feed disconnect
      $feed connect [[[lindex [dict get $chains [dict get $memory_column $memory]] $best] findITerm Y] getNet]
    }
  }
  # Chain cells that feed nothing are taken out again.
  for {set column 0} {$column < 4} {incr column} {
    foreach cell [lreverse [lrange [dict get $chains $column] 2 end]] {
      set output [[$cell findITerm Y] getNet]
      if {[$output getITermCount] > 1} {
        break
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
}

# window_open branches
# One flop feeds the four partitions. A buffer midway between the middle
# two partitions' pins drives one buffer midway between each pair, and each
# of these drives its two pins, so every branch has the same cells and the
# same length after the common wire.
set window_pins [lmap lane {0 1 2 3} {[$block findInst u_lane$lane] findITerm window_open}]
set pin_x [lmap pin $window_pins {expr {[lindex [pin_center $pin] 0] / double($dbu)}}]
set window_y [expr {[lindex [pin_center [lindex $window_pins 0]] 1] / double($dbu) + 2.7}]
set window_master [$db findMaster BUFx6f_ASAP7_75t_R]
set window_net [[lindex $window_pins 0] getNet]
foreach pin $window_pins {
  $pin disconnect
}
set center_net [trunk_buffer window_open_center $window_master \
  [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}] $window_y $window_net]
foreach {side first} {west 0 east 2} {
  set second [expr {$first + 1}]
  set net [trunk_buffer window_open_$side $window_master \
    [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}] $window_y $center_net]
  [lindex $window_pins $first] connect $net
  [lindex $window_pins $second] connect $net
}
join_fences
detailed_placement

# Cells placed by hand and the clock nets stay as they are
# Later repairs would otherwise buffer the long tree nets as wires.
set_dont_touch [get_cells {core_clk_* cfg_clk_* lane*_clk_buffer u_lane*_core_clk* u_bank_*.u_memory.u_*_gate.u_icg window_open_*}]
set_dont_touch [get_nets {window_open_center_net window_open_west_net window_open_east_net}]
set todo {}
foreach port {core_clk cfg_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  lappend todo [$block findNet $port]
}
set clock_nets {}
while {[llength $todo]} {
  set todo [lassign $todo net]
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    foreach output {Y GCLK} {
      set next [[$iterm getInst] findITerm $output]
      if {$next ne "NULL" && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
        lappend todo [$next getNet]
      }
    }
  }
}
set_dont_touch [get_nets $clock_nets]
puts "Clock nets held: [llength $clock_nets]"

join_fences
detailed_placement
check_placement

write_db $::env(RESULTS)/clock.odb
write_def $::env(RESULTS)/clock.def
source $::env(FLOW_DIR)/travertine_eye_clock_report.tcl
