# Top timing on the partition's Liberty views against flat timing

set step $::env(VIEW)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $::env(VIEWS_CHECK)
set modes {func shift}
set corners {slow fast}

# Tolerance
# The Liberty view may read at most 10 ps better than flat. Hold inside a
# block reads 4 to 6 ps worse flat than alone, and the boundary arcs add the
# model's own slew and load tables. A view with the clock port's driver in
# its arcs reads about 23 ps too good, and one of the wrong corner far more.
set tolerance 10.0

# One timing session: the worst setup and hold slack of each clock
if {$step in {liberty flat}} {
  set ::env(LEVEL) travertine_eye
  set corner $::env(CORNER)
  set mode $::env(SIGNOFF_MODE)

  if {$step eq "flat"} {
    source [file dirname [info script]]/flat_view.tcl
  } else {
    # The partition and the memory are read as blocks with their LEFs, so
    # that the port budgets leave them out of the mean clock arrival, as
    # sign-off does.
    set platform $::env(PLATFORM_DIR)
    set lib_dir $platform/lib/NLDM
    set code [dict get {slow SS fast FF} $corner]
    set lane_model $::env(LANE_MODELS)/eye_lane_$corner.lib
    set lane_lef $::env(LANE_MODELS)/eye_lane.lef
    set inputs [list $lane_model $lane_lef $build/travertine_eye/final.v $build/travertine_eye/final.spef]
    foreach file $inputs {
      if {![file readable $file]} {
        error "missing $file"
      }
    }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $lane_lef

    suppress_message STA 1212
    foreach vt {RVT LVT SLVT} {
      read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }

    # The memory has one typical view, which both corners read.
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lane_model
    read_verilog $build/travertine_eye/final.v
    link_design travertine_eye
    read_spef $build/travertine_eye/final.spef

    set ::clock_tree_built 1
    read_sdc constraints/travertine_eye.sdc
    set_propagated_clock [all_clocks]
  }

  # Paths that both views time
  # Flat, a path that starts and ends inside one partition is left out,
  # because the Liberty view can't see it and the partition's own sign-off
  # times it. What remains are the paths to the top's own endpoints and the
  # paths into a partition through its data pins.
  proc inside_partition {pin} {
    string match u_lane*/* [get_full_name $pin]
  }

  proc on_memory {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    expr {[llength $cell] && [get_property $cell ref_name] eq "fakeregfile_128x64"}
  }

  set lane_inputs {}
  if {$step eq "flat"} {
    foreach pin [get_pins u_lane*/*] {
      if {[get_property $pin direction] eq "input" && [lindex [split [get_full_name $pin] /] end] ni {lane_clk core_clk}} {
        lappend lane_inputs $pin
      }
    }
    if {![llength $lane_inputs]} {
      error "no data pins found on the partitions"
    }
  }

  # The path ends of one search are gone once the next search runs, so each
  # search is read at once.
  set figures {}
  proc take {ends side skip_inside} {
    upvar figures figures
    foreach end $ends {
      if {$skip_inside && [inside_partition [get_property $end endpoint]]} {
        continue
      }
      set clock [get_name [get_property $end endpoint_clock]]
      set slack [get_property $end slack]
      if {[dict exists $figures $clock $side] && [lindex [dict get $figures $clock $side] 0] <= $slack} {
        continue
      }
      set estimate [expr {[on_memory [get_property $end startpoint]] || [on_memory [get_property $end endpoint]]}]
      dict set figures $clock $side [list $slack $estimate]
    }
  }

  foreach side {max min} {
    set flat [expr {$step eq "flat"}]
    take [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10000000 -endpoint_path_count 1] $side $flat
    if {$flat} {
      foreach clock [all_clocks] {
        take [find_timing_paths -path_delay $side -through $lane_inputs -to $clock \
          -sort_by_slack -group_path_count 1 -endpoint_path_count 1] $side 0
      }
    }
  }

  file mkdir $out
  set name $out/${step}_${mode}_$corner.txt
  set file [open $name.new w]
  foreach clock [lsort [dict keys $figures]] {
    foreach side {max min} {
      if {[dict exists $figures $clock $side]} {
        puts $file [list $clock $side {*}[dict get $figures $clock $side]]
      }
    }
  }
  puts $file end
  close $file
  file rename -force $name.new $name
  puts "wrote $name"
  exit 0
}

# Comparison of the two views
proc read_figures {name} {
  set file [open $name]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    error "$name is cut off"
  }
  set figures {}
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      error "$name: unreadable line '$line'"
    }
    lassign $line clock side slack estimate
    dict set figures $clock $side [list $slack $estimate]
  }
  if {![dict size $figures]} {
    error "$name holds no figures"
  }
  return $figures
}

proc figure {pair} {
  lassign $pair slack estimate
  format "%.1f%s" $slack [expr {$estimate ? "*" : ""}]
}

set lines [list "Top timing on the partition's Liberty views against flat timing, slack in ps" ""]
set failures {}
foreach mode $modes {
  foreach corner $corners {
    set liberty [read_figures $out/liberty_${mode}_$corner.txt]
    set flat [read_figures $out/flat_${mode}_$corner.txt]
    lappend lines "Mode $mode, $corner corner ([dict get {slow SS fast FF} $corner])"
    lappend lines [format "%-10s %14s %12s %14s %12s  %s" clock "setup Liberty" "setup flat" "hold Liberty" "hold flat" verdict]
    set clocks [lsort -unique [concat [dict keys $liberty] [dict keys $flat]]]
    foreach clock $clocks {
      set row [list $clock]
      set faults {}
      foreach side {max min} {
        set check [dict get {max setup min hold} $side]
        foreach view {liberty flat} {
          if {[dict exists [set $view] $clock $side]} {
            lappend row [figure [dict get [set $view] $clock $side]]
          } else {
            lappend row -
            lappend faults "no $check path in the $view view"
          }
        }
        if {[dict exists $liberty $clock $side] && [dict exists $flat $clock $side]} {
          set optimism [expr {[lindex [dict get $liberty $clock $side] 0] - [lindex [dict get $flat $clock $side] 0]}]
          if {$optimism > $tolerance} {
            lappend faults [format "%s %.1f ps better on Liberty" $check $optimism]
          }
        }
      }
      if {[llength $faults]} {
        lappend failures "$mode/$corner/$clock"
        set verdict "FAIL: [join $faults {, }]"
      } else {
        set verdict pass
      }
      lappend lines [format "%-10s %14s %12s %14s %12s  %s" {*}$row $verdict]
    }
    lappend lines ""
  }
}
lappend lines "* the worst path starts or ends at a memory, whose model is typical only, so the figure is an estimate."
lappend lines "Flat figures leave out paths that start and end inside one partition."
lappend lines [format "The Liberty view may read at most %.0f ps better than flat." $tolerance]

set text [join $lines \n]
puts $text
set file [open $::env(VIEWS_REPORT) w]
puts $file $text
close $file

if {[llength $failures]} {
  puts "FAIL views_check: [join $failures {, }]"
  exit 1
}
puts "PASS views_check"
