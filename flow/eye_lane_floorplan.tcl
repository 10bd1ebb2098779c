# Lane partition floorplan: core, rows, pins, buffer fence, taps and grid

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design eye_lane
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# The core is sized for the cells after the scan swap, so every flop that has
# a scan twin is counted at its twin's area.
source $::env(FLOW_DIR)/scan_twins.tcl
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set twin [scan_twin $name]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set utilization 0.58
set row_height 0.270
set site_width 0.054
set side [expr {sqrt($cell_area / $utilization)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($side / $site_width))}]

# Frozen outline
# Release 1.2's core, 1207 sites by 242 rows, is kept at both speed grades,
# so that the top's floorplan and the partition's pins stay as they are. The
# 18 Gsym/s grade's netlist is a little larger and starts a little fuller.
set frozen_sites 1207
set frozen_rows 242
if {abs($rows - $frozen_rows) > 12 || abs($sites - $frozen_sites) > 60} {
  error [format "the netlist asks for a core of %d sites by %d rows, more than 5%% off the frozen %d by %d" \
    $sites $rows $frozen_sites $frozen_rows]
}
set sites $frozen_sites
set rows $frozen_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Four rows of margin hold the pins and keep the rails off the die edge.
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um for %.1f um2 of cells, %.1f%% full" \
  $core_width $core_height $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# Pins by edge
# The ADC side faces south, the core side and test ports north, so that the
# partition's pins sit under and over the top's own pins and wires.
set south_ports [get_ports {lane_clk lane_rst_n adc_data[*] adc_valid phase_code[*]}]
set north_ports [get_ports {core_clk core_rst_n window_open word_valid word_data[*] word_window
  reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_error reg_rdata[*]
  lane_in_reset overflow scan_en test_mode scan_in[*] scan_out[*]}]
# Release 1.2 placed them with
#   set_io_pin_constraint -pin_names $south_ports -region bottom:*
#   set_io_pin_constraint -pin_names $north_ports -region top:*
#   place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192
# and both speed grades keep those places (flow/eye_lane_pins.tcl, written by
# scripts/pin_plan.py), since the pin placer moves them with the netlist.
source $::env(FLOW_DIR)/eye_lane_pins.tcl
# place_pin fixes each pin, where the pin placer leaves them placed; they are
# set back to placed, so that the layout equals release 1.2's.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
}

# Elastic buffer fence
# Both halves of the buffer share one strip along the north edge, so the
# Gray pointer buses between them stay short and the read side sits at the
# north pins. The strip is sized for the buffer's cells at half density.
set buffer_pattern u_buffer.*
set buffer_insts {}
foreach inst [$block getInsts] {
  if {[string match $buffer_pattern [$inst getName]]} {
    lappend buffer_insts $inst
  }
}
if {[llength $buffer_insts] == 0} {
  error "no instance matches $buffer_pattern"
}
set buffer_area 0.0
foreach inst $buffer_insts {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster [lindex $twin 0]]
  }
  set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set strip_rows [expr {int(ceil($buffer_area / 0.5 / $core_width / $row_height))}]
set strip_bottom [expr {$margin + ($rows - $strip_rows) * $row_height}]
set region [odb::dbRegion_create $block elastic_buffer]
odb::dbBox_create $region \
  [expr {round($margin * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
  [expr {round(($margin + $core_width) * $dbu)}] [expr {round(($margin + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region elastic_buffer]
foreach inst $buffer_insts {
  $group addInst $inst
}
puts [format "Elastic buffer: %d cells, %.1f um2, in the top %d rows" \
  [llength $buffer_insts] $buffer_area $strip_rows]

# Phase-code registers at the south edge
# These flops launch phase_code straight to the pins, so they are held in
# the four bottom rows under the pins to keep the clock-to-pin path short.
set phase_regs [get_fanin -to [get_ports phase_code[*]] -startpoints_only -only_cells]
set phase_region [odb::dbRegion_create $block phase_code]
odb::dbBox_create $phase_region \
  [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($margin + $core_width) * $dbu)}] [expr {round(($margin + 4 * $row_height) * $dbu)}]
set phase_group [odb::dbGroup_create $phase_region phase_code]
foreach cell $phase_regs {
  $phase_group addInst [$block findInst [get_full_name $cell]]
}
puts "Phase-code registers: [llength $phase_regs]"

# Taps
# The kit's rule is 30 um from a tap along each well; taps every 25 um in
# staggered rows leave every cell within about 13 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25

source $::env(FLOW_DIR)/eye_lane_grid.tcl

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
