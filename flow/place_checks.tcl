# Checks of a placed stage: constraints, macros and supplies

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
tee -quiet -variable sdc_messages "read_sdc $::env(SDC)"
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|matches nothing)} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints
tee -quiet -variable setup_messages {check_setup -unconstrained_endpoints -verbose}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "unconstrained: [string trim $line]"
  }
}

# Macros
# Every block lies inside the core, fixed, on the manufacturing grid and in
# R0 or MY, and no two overlap, nor does one reach into a placement blockage.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name is in [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
        [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] reaches into a placement blockage"
    }
  }
}

# Cells
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  lappend failures "placement: $unplaced instances are not placed"
}

# Supplies
# Every supply pin must sit on a net of its own kind, and each supply net
# must be one connected grid with pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "FAIL and [expr {[llength $failures] - 50}] more"
  }
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed: constraints, [llength $macros] macros, supplies"
