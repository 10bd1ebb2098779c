# Synthesis of one level: TOP OUT SDC [-param P=V] [-blackbox M] [-vt R|L|SL] [-macro LIB] [-goal G] FILES

set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set params {}
set boxes {}
set flavours {}
set macro_libs {}
set sources {}
set goal balanced
set words [lrange $argv 3 end]
for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
        -param    { lappend params [lindex $words [incr i]] }
        -blackbox { lappend boxes [lindex $words [incr i]] }
        -vt       { lappend flavours [lindex $words [incr i]] }
        -macro    { lappend macro_libs [lindex $words [incr i]] }
        -goal     { set goal [lindex $words [incr i]] }
        default   { lappend sources $word }
    }
}
if {![llength $flavours]} { set flavours {R} }
file mkdir $out
set_thread_count 4

# Cell libraries, slow corner
# The first flavour gives the flops and sets the units, so it is read first.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tags {R RVT L LVT SL SLVT}
foreach flavour $flavours {
    set vt [dict get $tags $flavour]
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Cells kept out
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Registers as written
# The rtl check pairs registers by name, so none may be dropped or merged,
# and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set options [list -top $top]
foreach param $params { lappend options -parameter $param }
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

# Constraints
# The SDC sources the sign-off helper for port budgets, which lives outside the project.
read_sdc -read_dir /opt/signoff $sdc

# Wrappers kept whole
# The reset synchronizer's test bypass must stay a cell of its own, or the
# functional mode's case analysis can't cut the raw reset off from the flops.
# Clock gates stay too, also where their enable is constant.
set kept {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] in {reset_sync clock_gate}} {
        lappend kept $cell
    }
}
if {[llength $kept]} { set_dont_touch $kept }

# Build
synthesize -stages $out/stages -goal $goal

# Reports and netlist
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
