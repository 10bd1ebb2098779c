# Top views at the slow and fast corners

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
}

# The memory has one typical view, so both corners read it; the
# constraints derate it.
set memory fakeregfile_128x64
if {[info exists ::env(MEMORY)]} {
  set memory $::env(MEMORY)
}
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
}
read_liberty -corner slow $::env(LANE_MODEL_SLOW)
read_liberty -corner fast $::env(LANE_MODEL_FAST)

suppress_message STA 1212
