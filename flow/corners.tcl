# Technology, cells and both timing corners in one session: slow (SS) and fast (FF)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

define_corners slow fast

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

foreach corner {slow fast} tag {SS FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

suppress_message STA 1212

# Worst slack and total negative slack of setup and hold at each corner
proc report_corner_slack {report} {
  set file [open $report a]
  puts $file [format "\n%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      set worst ""
      set total 0.0
      foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path_end slack]}]
      }
      set worst_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $worst_end]} {
        set worst [get_property [lindex $worst_end 0] slack]
      }
      lappend figures $worst $total
    }
    puts $file [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}$figures]
  }
  close $file
}
