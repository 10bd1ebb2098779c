# Top timing on the partition's Liberty views against flat timing

set step $::env(VIEW)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set memory [expr {[info exists ::env(MEMORY)] ? $::env(MEMORY) : "fakeregfile_128x64"}]
set out $::env(VIEWS_CHECK)
set modes {func shift}
set corners {slow fast}

# Tolerance
# The Liberty view may read at most 10 ps better than flat. Hold inside a
# block reads 4 to 6 ps worse flat than alone, and the boundary arcs add the
# model's own slew and load tables. A view with the clock port's driver in
# its arcs reads about 23 ps too good, and one of the wrong corner far more.
set tolerance 10.0

# Partition models of each mode, by corner
proc lane_model {dir mode corner} {
  if {$mode eq "func"} {
    return $dir/eye_lane_$corner.lib
  }
  return $dir/eye_lane_${mode}_$corner.lib
}

# One timing session: the worst setup and hold slack of each group of paths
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
    set lane_model [lane_model $::env(LANE_MODELS) $mode $corner]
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
    read_lef $platform/lef/$memory.lef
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
    read_liberty $lib_dir/$memory.lib
    read_liberty $lane_model
    puts "partition model $lane_model"
    read_verilog $build/travertine_eye/final.v
    link_design travertine_eye
    read_spef $build/travertine_eye/final.spef

    set ::clock_tree_built 1
    read_sdc constraints/travertine_eye.sdc
    set_propagated_clock [all_clocks]
  }

  # Groups of paths
  # Both views time the same paths: those between the top's own registers
  # and ports (grouped by capturing clock), and those through a partition's
  # data pins (grouped by pin bus). A path that starts and ends inside one
  # partition is left out, because the Liberty view can't see it and the
  # partition's own sign-off times it.
  set lane_pins {}
  set clock_pins {}
  foreach lane {0 1 2 3} {
    foreach pin [get_pins u_lane$lane/*] {
      set name [get_full_name $pin]
      if {[lindex [split $name /] end] in {lane_clk core_clk}} {
        dict set clock_pins $name 1
      } else {
        dict set lane_pins $name [get_property $pin direction]
      }
    }
  }
  set lane_inputs [get_pins [dict keys [dict filter $lane_pins value input]]]
  set lane_outputs [get_pins [dict keys [dict filter $lane_pins value output]]]
  if {![llength $lane_inputs] || ![llength $lane_outputs]} {
    error "no data pins found on the partitions"
  }

  proc partition_of {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
      return $lane
    }
    return ""
  }

  proc on_memory {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    expr {[llength $cell] && [string match fakeregfile_* [get_property $cell ref_name]]}
  }

  # The partition pins that a path crosses, as bus names. On the Liberty
  # view they are pins of the path. Flat, the path holds leaf pins only, and
  # a crossing is named by the partition's port net on the inner side, which
  # carries the port's name.
  proc crossings {path start} {
    upvar lane_pins lane_pins clock_pins clock_pins step step
    set names [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
    # The launching clock's own tree comes first, and is left out.
    set first [lsearch -exact $names $start]
    if {$first > 0} {
      set names [lrange $names $first end]
    }
    set found {}
    if {$step eq "liberty"} {
      foreach name $names {
        if {[dict exists $lane_pins $name]} {
          lappend found $name
        }
      }
    } else {
      for {set i 1} {$i < [llength $names]} {incr i} {
        set here [partition_of [lindex $names $i]]
        set before [partition_of [lindex $names $i-1]]
        if {$here eq $before} {
          continue
        }
        set inner [lindex $names [expr {$here ne "" ? $i : $i - 1}]]
        set net [get_full_name [get_nets -of_objects [get_pins $inner]]]
        if {[dict exists $clock_pins $net]} {
          # A clock that is data here
          lappend found "$net (clock as data)"
          continue
        }
        if {![dict exists $lane_pins $net]} {
          error "crossing at $inner on net $net, which is no partition pin"
        }
        lappend found $net
      }
    }
    lsort -unique [lmap name $found {regsub {\[[0-9]+\]$} $name {}}]
  }

  # The path ends of one search are gone once the next search runs, so each
  # search is read at once.
  set figures {}
  proc take {ends side} {
    upvar figures figures lane_pins lane_pins clock_pins clock_pins step step
    foreach end $ends {
      set path [$end path]
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set groups [crossings $path [get_full_name $start]]
      if {![llength $groups]} {
        if {[partition_of [get_full_name $start]] ne "" || [partition_of [get_full_name $finish]] ne ""} {
          continue
        }
        set groups [list "top:[get_name [get_property $end endpoint_clock]]"]
      }
      set slack [get_property $end slack]
      set estimate [expr {[on_memory $start] || [on_memory $finish]}]
      # A port path under a bound (set_max_delay) is timed alike in both
      # views, so only a port budget makes a port path.
      set port [expr {![$end is_path_delay]
        && ([llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $finish]]])}]
      foreach group $groups {
        if {[dict exists $figures $group $side] && [lindex [dict get $figures $group $side] 0] <= $slack} {
          continue
        }
        dict set figures $group $side [list $slack $estimate $port [get_full_name $start] [get_full_name $finish]]
      }
    }
  }

  # Every endpoint's worst path gives the top's own groups, and one search
  # through each partition bus gives that bus's worst path in both views.
  set buses {}
  dict for {name direction} $lane_pins {
    dict lappend buses [regsub {\[[0-9]+\]$} $name {}] $name
  }
  foreach side {max min} {
    take [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10000000 -endpoint_path_count 1] $side
    dict for {bus pins} $buses {
      take [find_timing_paths -path_delay $side -through [get_pins $pins] -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] $side
    }
  }

  file mkdir $out
  set name $out/${step}_${mode}_$corner.txt
  set file [open $name.new w]
  foreach group [lsort [dict keys $figures]] {
    foreach side {max min} {
      if {[dict exists $figures $group $side]} {
        puts $file [list $group $side {*}[dict get $figures $group $side]]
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
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 2]]} {
      error "$name: unreadable line '$line'"
    }
    lassign $line group side slack estimate port start finish
    dict set figures $group $side [list $slack $estimate $port $start $finish]
  }
  if {![dict size $figures]} {
    error "$name holds no figures"
  }
  return $figures
}

proc figure {entry} {
  lassign $entry slack estimate
  format "%.1f%s" $slack [expr {$estimate ? "*" : ""}]
}

set lines [list "Top timing on the partition's Liberty views against flat timing, slack in ps" ""]
set failures {}
set details {}
foreach mode $modes {
  foreach corner $corners {
    set liberty [read_figures $out/liberty_${mode}_$corner.txt]
    set flat [read_figures $out/flat_${mode}_$corner.txt]
    lappend lines "Mode $mode, $corner corner ([dict get {slow SS fast FF} $corner])"
    lappend lines [format "%-28s %10s %10s %10s %10s  %s" "paths" "setup lib" "flat" "hold lib" "flat" verdict]
    set groups [lsort -unique [concat [dict keys $liberty] [dict keys $flat]]]
    foreach group $groups {
      set row [list $group]
      set faults {}
      set row_notes {}
      foreach side {max min} {
        set check [dict get {max setup min hold} $side]
        set have {}
        foreach view {liberty flat} {
          if {[dict exists [set $view] $group $side]} {
            lappend row [figure [dict get [set $view] $group $side]]
            lappend have $view
          } else {
            lappend row -
          }
        }
        if {[llength $have] == 1} {
          lappend faults "$check paths in the $have view only"
        } elseif {[llength $have] == 2 && ![string match top:* $group] && [lindex [dict get $liberty $group $side] 2] && [lindex [dict get $flat $group $side] 2]} {
          lappend row_notes "$check port path"
        } elseif {[llength $have] == 2} {
          set optimism [expr {[lindex [dict get $liberty $group $side] 0] - [lindex [dict get $flat $group $side] 0]}]
          if {$optimism > $tolerance} {
            lappend faults [format "%s %.1f ps better on Liberty" $check $optimism]
            foreach view {liberty flat} {
              lassign [dict get [set $view] $group $side] slack estimate port start finish
              lappend details [format "  %s/%s %s %s %s: %s to %s" $mode $corner $group $check $view $start $finish]
            }
          }
        }
      }
      if {[llength $faults]} {
        lappend failures "$mode/$corner/$group"
        set verdict "FAIL: [join $faults {, }]"
      } elseif {[llength $row_notes]} {
        set verdict "not compared: [join $row_notes {, }]"
      } else {
        set verdict pass
      }
      lappend lines [format "%-28s %10s %10s %10s %10s  %s" {*}$row $verdict]
    }
    lappend lines ""
  }
}
lappend lines "top:CLOCK groups the paths between the top's own registers and ports, by capturing clock,"
lappend lines "and u_laneN/PIN the paths through that partition pin (or bus). Paths that start and end"
lappend lines "inside one partition are left out. A port path runs between a top port and a partition with"
lappend lines "no top register on it, under a port budget. It is timed by the partition's own sign-off against its budgets,"
lappend lines "and its slack here depends on where each view takes the port budget's clock arrival"
lappend lines "(the partition's registers flat, its clock pin on the Liberty view), so it is not compared."
lappend lines "* the worst path starts or ends at a memory, whose model is typical only, so the figure is an estimate."
lappend lines [format "The Liberty view may read at most %.0f ps better than flat." $tolerance]
if {[llength $details]} {
  lappend lines "" "Worst paths where the views differ:" {*}$details
}

set text [join $lines \n]
puts $text
set file [open $::env(VIEWS_REPORT) w]
puts $file $text
close $file

if {[llength $failures]} {
  puts "FAIL views_check: [llength $failures] path groups read better on the Liberty view: [join [lrange $failures 0 7] {, }][expr {[llength $failures] > 8 ? " and more" : ""}]"
  exit 1
}
puts "PASS views_check"
