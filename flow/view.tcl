set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FLOW_BUILD)
set corner $env(VIEW_CORNER)
set_thread_count 6

# one corner a session, so that no view takes another corner's delays
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master $masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_db $build/eco/maglic_cce.odb
set ::clock_tree_built 1
if {$env(VIEW_KIND) eq "lib"} {
  set ::timing_view 1
}
read_sdc constraints/$env(VIEW_MODE).sdc
read_spef $build/eco/final.spef

if {$env(VIEW_KIND) eq "lib"} {
  write_timing_model -library_name maglic_cce_[string tolower $corner] $env(VIEW_FILE)
} else {
  write_sdc $env(VIEW_FILE)
}
