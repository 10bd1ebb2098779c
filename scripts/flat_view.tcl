# One level's final netlists and parasitics at one corner, for sta

set level $::env(LEVEL)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# Libraries of the corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set code [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}

# Netlists and parasitics
# At the top the four partitions are read from the lane's own netlist and
# parasitics, so the view is flat and no timing model stands in.
set lane_netlist $build/eye_lane/final.v
set lane_spef $build/eye_lane/final.spef
set inputs [list $lane_netlist $lane_spef]
if {$level eq "travertine_eye"} {
  set top_netlist $build/travertine_eye/final.v
  set top_spef $build/travertine_eye/final.spef
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing $file"
  }
}

read_verilog $lane_netlist
if {$level eq "travertine_eye"} {
  # The memory has one typical view, which both corners read.
  set memory fakeregfile_128x64
  if {[info exists ::env(MEMORY)]} {
    set memory $::env(MEMORY)
  }
  read_liberty $lib_dir/$memory.lib
  read_verilog $top_netlist
  link_design travertine_eye
  read_spef $top_spef
  foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $lane_spef
  }
} else {
  link_design eye_lane
  read_spef $lane_spef
}

# Constraints of the level in the mode that SIGNOFF_MODE names
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Partition crossings
# The top's constraints bound the partition pins, which are no endpoints once
# the view is flat, so the partition's own crossing bounds are applied to
# each instance here, as the partition's constraints give them. window_open
# gets the whole 800 ps from its flop to each lane's first synchronizer flop.
if {$level eq "travertine_eye"} {
  foreach lane {0 1 2 3} {
    set inst u_lane$lane
    set lane_clock [get_clocks lane${lane}_clk]
    set core_clock [get_clocks core_clk]

    set wr_gray [get_cells $inst/u_buffer.wr_gray*]
    set rd_gray [get_cells $inst/u_buffer.rd_gray*]
    set_max_delay 400 -ignore_clock_latency -from $wr_gray -to [get_cells $inst/u_buffer.u_wr_gray_sync.stage1*]
    set_max_delay 400 -ignore_clock_latency -from $rd_gray -to [get_cells $inst/u_buffer.u_rd_gray_sync.stage1*]
    set_false_path -hold -from $wr_gray -to $core_clock
    set_false_path -hold -from $rd_gray -to $lane_clock

    set entries [get_cells $inst/u_buffer.entries*]
    set_max_delay 800 -ignore_clock_latency -from $entries -to $core_clock
    set_false_path -hold -from $entries -to $core_clock

    set overflow [get_cells $inst/u_buffer.wr_overflow*]
    set_max_delay 800 -ignore_clock_latency -from $overflow -to [get_cells $inst/u_overflow_sync.stage1*]
    set_false_path -hold -from $overflow -to $core_clock

    set request [get_cells $inst/u_settings.request*]
    set acknowledge [get_cells $inst/u_settings.acknowledge*]
    set_max_delay 800 -ignore_clock_latency -from $request -to [get_cells $inst/u_settings.u_request_sync.stage1*]
    set_max_delay 800 -ignore_clock_latency -from $acknowledge -to [get_cells $inst/u_settings.u_acknowledge_sync.stage1*]
    set_false_path -hold -from $request -to $lane_clock
    set_false_path -hold -from $acknowledge -to $core_clock

    set held [get_cells [list $inst/u_settings.held_write* $inst/u_settings.held_address* $inst/u_settings.held_data*]]
    set read_data [get_cells $inst/u_settings.read_data*]
    set_max_delay 800 -ignore_clock_latency -from $held -to $lane_clock
    set_max_delay 800 -ignore_clock_latency -from $read_data -to $core_clock
    set_false_path -hold -from $held -to $lane_clock
    set_false_path -hold -from $read_data -to $core_clock

    set window_sync [get_cells $inst/u_window.u_window_sync.stage1*]
    set_max_delay 800 -ignore_clock_latency -to $window_sync
    set_false_path -hold -to $window_sync
  }
}
