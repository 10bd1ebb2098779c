# Scan swap: every plain flop with a scan twin becomes that twin

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_twins.tcl
read_db $::env(RESULTS)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable and scan input
# SE is joined to scan_en now, so that repair sees its real fanout. SI is
# looped back to the flop's own QN until stitching by location replaces it,
# which keeps every input driven without a tie cell for each flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]

  set name [$inst getName]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }

  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  if {$needs_inverter} {
    set q_net [dict get $nets Q]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_R] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    incr inverted
  } elseif {[dict exists $nets QN]} {
    set qn_net [dict get $nets QN]
    [$scan_inst findITerm QN] connect $qn_net
  } else {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $qn_net
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
}

global_connect

puts "Scan swap: $swapped flops, $inverted with an inverter on Q"
puts "Sequential cells without a scan twin: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

write_db $::env(RESULTS)/scan.odb
write_def $::env(RESULTS)/scan.def
