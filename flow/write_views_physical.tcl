# Abstract and netlists of one level

read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEWS)
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Notch
# The abstract is written as the whole die, blocked on every layer. At the
# top the notch, the hard placement blockage in the die's northeast corner,
# is cut out of the obstructions again, so that the chip can place the clock
# synthesizer there. A pin in the notch stops the script.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    puts [exec python3 [file dirname $::env(FLOW_DIR)]/scripts/lef_notch.py $views/$design.lef --notch {*}$notch 2>@1]
  }
}

# Physical cells
# Fillers, taps and decaps are the masters with no pin but their supplies.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signals]} {
    lappend physical $name
  }
}
puts "Physical cells left out of $design.v: [lsort $physical]"

write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
