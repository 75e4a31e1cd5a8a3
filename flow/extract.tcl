set platform $env(FLOW_HOME)/platforms/asap7
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}
read_def $env(EXTRACT_DEF)

# via resistance
# the technology LEF gives the cut layers none, so they take the platform's via values in ohms, as the sign-off's
# extraction does. Without them a long clock wire reads up to 6 ps faster at the slow corner.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
