# Top global placement, timing-driven, with repairs left to the next stage

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/scan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The placer's own repair passes run at an overflow of 0.3, while the top's
# cells still lie far from the memories and partitions that they serve.
# Timing then reads 650 ps short and the passes put a buffer behind nearly
# every bank register, about 11,000 in all, which stay. With the passes off
# and the repairs run on the spread placement, the top needs a quarter of
# them.
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0

write_db $::env(RESULTS)/gpl.odb
write_def $::env(RESULTS)/gpl.def
