# Picture of a saved stage, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS)/$::env(STAGE).def

# Cells, macros and pins, with the supply grid left out so the floorplan
# reads. About 700 pixels wide, but no coarser than 0.25 um a pixel, above
# which standard cells are not drawn.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {min($width / 700.0, 0.25)}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
