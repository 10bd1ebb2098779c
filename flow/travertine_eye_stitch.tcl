# Top scan chains by location

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/travertine_eye_fences.tcl
read_db $::env(RESULTS)/gpl.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of a flop: the port at the root of its clock pin, through the
# configuration clock's gate
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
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
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set chains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $clock]} {
    error "scan flop [$inst getName] on clock '$clock' has no chain at the top"
  }
  dict lappend chains $clock $inst
}

# Order by location
# Each chain sweeps the die in strips 10.8 um high from the south up, west
# to east and back. A synchronizer's second stage follows its first, so the
# first stage keeps that flop as its only load.
proc chain_order {insts} {
  set strip [expr {round(10.8 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set seconds {}
  set keyed {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match {*u_sync.q*} $name]} {
      dict set seconds [string map {u_sync.q u_sync.stage1} $name] $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      lappend order [dict get $seconds $name]
      dict unset seconds $name
    }
  }
  if {[dict size $seconds]} {
    error "synchronizer second stages without their first: [dict keys $seconds]"
  }
  return $order
}

# Stitch
# SI leaves the flop's own QN, and each chain's last QN reaches scan_out
# through a buffer, since the port's net keeps its name. The tie cell that
# held scan_out low goes.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set index 0
foreach clock {core_clk cfg_clk} {
  set order [chain_order [dict get $chains $clock]]
  set previous [$block findNet "scan_in\[$index\]"]
  if {$previous eq "NULL"} {
    error "no net for scan_in\[$index\]"
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [$block findNet "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
        incr loads [llength [[$other getNet] getITerms]]
      }
    }
    if {$loads <= 1} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [[lindex [$out_net getBTerms] 0] getBBox]
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation [expr {([$pin_box xMin] + $x) / 2}] [expr {([$pin_box yMin] + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Chain %d on %s: %d flops, from %s to %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
global_connect

# Port buffers
# scan_en and test_mode are held by case analysis, so buffer_ports leaves
# them out and repair_design buffers them as case ports. scan_en is freed
# afterwards, so that shift paths are timed by the repairs too.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
unset_case_analysis [get_ports scan_en]

# Repairs
repair_timing -setup

join_fences
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/stitch.odb
write_def $::env(RESULTS)/stitch.def
write_verilog $::env(RESULTS)/stitch.v
