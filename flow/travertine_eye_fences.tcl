# Cells that the tree and the repairs add inside the RF64 bank fences

# The legalizer keeps cells of no group out of the bank fences, and RF64's
# fences fill the arm, so a buffer that a repair puts beside a bank register
# would be moved out of the arm. Before each legalization a cell of no group
# that stands inside a fence joins that fence's group (1,983 buffers of the
# stitch stage's repairs on the first RF64 layout that did this). The 17G
# and 18G tops, laid out before this, are left as released.
proc join_fences {} {
  set block [ord::get_db_block]
  if {[$block findInst u_bank_lane0_pos0.u_memory.u_macro_low] eq "NULL"} {
    return
  }
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] ||
        [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box west south east north group
      if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Cells joined to the bank fences: $joined"
}
