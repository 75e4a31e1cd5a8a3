set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FLOW_BUILD)
set output $env(CORRELATION_DIR)
set_thread_count 4

# the slow corner alone, as the sign-off reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $build/eco/maglic_cce.odb
set ::clock_tree_built 1

# worst endpoints of each clock, one file a case
proc endpoints {name} {
  foreach clock {core_clk link_tx_clk link_rx_clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 200 -endpoint_path_count 1 -format end \
      > $::output/$name.$clock.rpt
  }
}

# one case a session, since constraints read later add to those read before
read_sdc $env(CORRELATION_SDC)
read_spef $env(CORRELATION_SPEF)
endpoints $env(CORRELATION_CASE)
