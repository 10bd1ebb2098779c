# Abstract and netlists of one level

read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEWS)
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design.lef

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
