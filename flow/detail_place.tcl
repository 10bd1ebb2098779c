# Electrical repair and legal placement

source $::env(FLOW_DIR)/libraries.tcl

# The lane starts from its stitched database, the top from global placement.
set start global_place
if {[info exists ::env(START)]} {
  set start $::env(START)
}
read_db $::env(RESULTS)/$start.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
