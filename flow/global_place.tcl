# Global placement, timing-driven, with the scan flops in

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/scan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Target density
# The partition's sits six points over its starting utilization, so the
# placer spreads the logic evenly and leaves room in every bin for repair.
# The top's rows are mostly band, so its density keeps the logic together.
set density [dict get {eye_lane 0.64 travertine_eye 0.60} [[ord::get_db_block] getName]]
global_placement -timing_driven -density $density

write_db $::env(RESULTS)/global_place.odb
write_def $::env(RESULTS)/global_place.def
write_verilog $::env(RESULTS)/global_place.v
