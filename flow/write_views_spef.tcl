# Parasitics of one level, at each corner that sign-off times

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(RESULTS)/final.def
set design [[ord::get_db_block] getName]

# Cut resistances
# The kit gives them to set_layer_rc in kilohms. Extraction reads them from
# the technology's cut layers in ohms, where the LEF has none.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit has one set of extraction rules, so the slow corner's maximum RC,
# the typical and the fast corner's minimum RC are the same extraction.
set views $::env(VIEWS)
file mkdir $views
write_spef $views/${design}_SS.spef
file copy -force $views/${design}_SS.spef $views/${design}_TT.spef
file copy -force $views/${design}_SS.spef $views/${design}_FF.spef
