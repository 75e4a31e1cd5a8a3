lassign $argv netlist reports banks
set sources [lrange $argv 3 end]
set root [pwd]
file mkdir $reports

set_thread_count 6

# slow corner libraries
# SLVT is kept back for repair after the clock tree, so that its share stays inside the 25% leakage budget and
# goes only to paths that are still late there
set platform $env(FLOW_HOME)/platforms/asap7
set cells {}
foreach vt {RVT LVT} {
  lappend cells \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
  lappend macros $platform/lib/NLDM/$master.lib
}
read_liberty {*}$cells {*}$macros

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
  read_lef -library $platform/lef/$master.lef
}

# barred cells
# flops without a scan twin, latches, and the scan cells, which come in by the swap after the floorplan. The
# cells below unit drive are left out for pin density.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

read_rtl -top maglic_cce -parameter BANKS=$banks {*}$sources

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $root/constraints/flow.sdc

synthesize -effort medium
write_netlist $netlist

report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/checks.rpt
report_wns > $reports/wns.rpt
