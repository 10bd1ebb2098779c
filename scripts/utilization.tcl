# Utilization of each level's core at the start and on the final layout

set platform $::env(PLATFORM_DIR)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set tolerance 1.0
set targets {eye_lane 58.0 travertine_eye 52.0}

# The starting figure is that of the floorplan after the scan swap, before
# placement adds buffers. Each core was sized with every flop at its scan
# twin's area, so the floorplan itself, which still holds plain flops, reads
# low.
set stages {floorplan scan final}
set judged scan

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory fakeregfile_128x64
if {[info exists ::env(MEMORY)]} {
  set memory $::env(MEMORY)
}
lappend lefs $platform/lef/$memory.lef $build/eye_lane/abstract/eye_lane.lef

proc um2 {rect dbu} {
  return [expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

proc overlap {a b dbu} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy / $dbu / $dbu}]
}

proc load {def lefs} {
  if {![file readable $def]} {
    error "missing $def"
  }
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    if {![file readable $lef]} {
      error "missing $lef"
    }
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "could not read $def"
  }
  return [$chip getBlock]
}

# Core area and placed area of one database
# At the top the notch is the hard placement blockage in the die's northeast
# corner, and the core is the rows' bounding box less the notch. Fillers,
# decaps and tap cells are not counted.
proc measure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [um2 $core $dbu]
  set notch_area 0.0
  if {[$block getName] eq "travertine_eye"} {
    set notch ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
      }
    }
    if {$notch eq ""} {
      error "no placement blockage in the northeast corner of travertine_eye"
    }
    set notch_area [overlap $core $notch $dbu]
  }
  set cells 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set area [expr {$core_area - $notch_area}]
  return [list $area $cells $blocks [expr {100.0 * ($cells + $blocks) / $area}]]
}

set failures {}
set lines [list [format "%-15s %-10s %11s %11s %11s %8s %7s  %s" level stage "core um2" "cells um2" "macros um2" util target verdict]]
foreach {level target} $targets {
  foreach stage $stages {
    lassign [measure [load $build/$level/$stage.def $lefs]] area cells blocks utilization
    set verdict ""
    if {$stage eq $judged} {
      set verdict pass
      if {abs($utilization - $target) > $tolerance} {
        set verdict FAIL
        lappend failures "$level $stage [format %.1f%% $utilization]"
      }
    }
    lappend lines [format "%-15s %-10s %11.1f %11.1f %11.1f %7.1f%% %6.0f%%  %s" \
      $level $stage $area $cells $blocks $utilization $target $verdict]
  }
}

set text [join [list "Utilization over each level's core (at the top, the L without the notch)" "" {*}$lines] \n]
puts $text
file mkdir $build/checks
set file [open $build/checks/utilization.txt w]
puts $file $text
close $file

if {[llength $failures]} {
  puts "FAIL utilization: [join $failures {, }]"
  exit 1
}
puts "PASS utilization"
