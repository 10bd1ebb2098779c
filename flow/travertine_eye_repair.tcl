# Top timing repair behind the clock tree

source $::env(FLOW_DIR)/travertine_eye_corners.tcl
source $::env(FLOW_DIR)/travertine_eye_fences.tcl
read_db $::env(RESULTS)/clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_case_analysis [get_ports scan_en]

# Setup at the slow corner, then hold at both. The memories' inputs ask for
# about 50 ps of hold at every corner, which takes most of the hold cells.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Test mode fan-out
# test_mode is held by case analysis, so the repairs can leave the memory
# clock gates' test enables on the port's own net, whose slew then breaks
# the limit once routed. Each lane's gates then get a buffer of their own,
# placed among them.
set block [ord::get_db_block]
set test_net [$block findNet test_mode]
set gate_pins {}
foreach iterm [$test_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match *_gate.u_icg [[$iterm getInst] getName]]} {
    lappend gate_pins $iterm
  }
}
if {[llength $gate_pins] > 8} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach lane {0 1 2 3} {
    set group {}
    foreach iterm $gate_pins {
      if {[string match u_bank_lane${lane}_pos* [[$iterm getInst] getName]]} {
        lappend group $iterm
      }
    }
    if {![llength $group]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master test_mode_gates_buffer$lane]
    set net [odb::dbNet_create $block test_mode_gates$lane]
    [$buffer findITerm A] connect $test_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      # The gates are kept from the repairs; their test enables move anyway.
      set gate [$iterm getInst]
      $gate setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $gate setDoNotTouch 1
      lassign [$gate getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "test_mode: [llength $gate_pins] clock gate test enables behind four buffers"
}

join_fences
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/repair.odb
write_def $::env(RESULTS)/repair.def
set ::env(STAGE) repair
source $::env(FLOW_DIR)/travertine_eye_report.tcl
