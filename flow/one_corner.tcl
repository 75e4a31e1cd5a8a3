set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FLOW_BUILD)
set corner $env(VIEW_CORNER)
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
set_thread_count 6

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}

# one corner a session
# with several corners loaded, a generated view or a latency mixes their delays. The macros have one typical view,
# which every corner takes.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach master $masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

set layout $build/eco/maglic_cce
if {[info exists env(HANDOFF_LAYOUT)]} {
  set layout $env(HANDOFF_LAYOUT)
}
read_db $layout.odb
set ::clock_tree_built 1
source $env(TIMING_SETTINGS)

# parasitics ahead of the constraints, whose port budgets take their reference registers from the clock arrivals
set spef $build/eco/final.spef
if {[info exists env(HANDOFF_SPEF)]} {
  set spef $env(HANDOFF_SPEF)
}
read_spef $spef
