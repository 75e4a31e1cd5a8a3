source [file dirname [info script]]/open.tcl
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $build/route/reports
file mkdir $reports

# global routing
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_slack.rpt
report_worst_slack -min >> $reports/global_slack.rpt

# detailed routing
detailed_route -output_drc $reports/drc.rpt

# fill
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

write_db $build/route/maglic_cce.odb
write_def $build/route/maglic_cce.def
