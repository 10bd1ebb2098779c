# Constraints of one level in one mode, as they stand on the final layout

source $::env(FLOW_DIR)/[dict get {eye_lane corners.tcl travertine_eye travertine_eye_corners.tcl} $::env(LEVEL)]
read_db $::env(RESULTS)/final.odb
read_spef $::env(RESULTS)/final.spef

# Port budgets count from the mean clock arrival, so the constraints are read
# with the tree in place and written with the register that stands for it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(SIGNOFF_MODE)
set sdc $::env(VIEWS)/$::env(LEVEL)_$mode.sdc
file mkdir $::env(VIEWS)
write_sdc -digits 4 $sdc.raw

# The writer names the slow library of each driving cell, which a session at
# another corner doesn't load, so the cell is left to be found by its name.
set file [open $sdc.raw]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
file delete $sdc.raw
