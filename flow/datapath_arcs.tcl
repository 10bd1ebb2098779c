# Timing models whose asynchronous inputs have setup arcs without clock insertion
#
# An asynchronous input carries only a crossing bound that ignores clock
# latency. A setup arc written with the clocks propagated has the level's
# clock insertion to the first synchronizer taken off, which such a bound
# can't add back, so the model would read the bound better than flat timing
# by that insertion. These pins' setup arcs are written with the clocks
# ideal: the data path to the first synchronizer flop and its setup time.
# Their hold arcs, which the bounds leave unchecked, and every other pin keep
# the propagated arcs.

# Pins whose every path is such a bound, by level and mode (the levels'
# constraints, sections Resets and Window). In shift mode the resets are
# timed against their port budget like any input and keep their arcs.
proc datapath_pins {design mode} {
  return [dict get {
    eye_lane,func {window_open lane_rst_n core_rst_n}
    eye_lane,shift {window_open}
    travertine_eye,func {lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n core_rst_n cfg_rst_n}
    travertine_eye,shift {}
  } $design,$mode]
}

# write_timing_model with the clocks propagated, then the named pins' setup
# arcs from a second model written with the clocks ideal
proc write_model_with_datapath_arcs {library file pins} {
  write_timing_model -library_name $library $file
  if {$pins eq {}} {
    return
  }
  set ideal [file rootname $file].ideal_clocks.lib
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $library $ideal
  set_propagated_clock [all_clocks]
  puts [exec python3 $::env(FLOW_DIR)/../scripts/model_datapath_pins.py $file $ideal {*}$pins]
  file delete $ideal
}
