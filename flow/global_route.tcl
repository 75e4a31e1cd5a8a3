source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use $barred
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/route/reports
file mkdir $reports

# global routing
# the router fails on overflow, so a layout that reaches detailed routing has none
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_slack.rpt
report_worst_slack -min >> $reports/global_slack.rpt
report_tns >> $reports/global_slack.rpt

# repair on global routes
# setup keeps a guard band of 10 ps, the largest gap seen between the layout's extraction and the sign-off's
# over the worst 200 endpoints of each clock. Hold is left to the ECO stage, which times on the sign-off's
# parasitics: global routes read the gated tree up to 48 ps late, and hold repaired on them took the hold
# buffers of layout 15 to 8.2% of the cell area.
global_route -start_incremental
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max > $reports/global_repaired_slack.rpt
report_worst_slack -min >> $reports/global_repaired_slack.rpt
report_tns >> $reports/global_repaired_slack.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/global_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/global_hold.rpt

cell_report $reports/cells.rpt

# clock tree, schedule and gate enables on global routes
set flops [core_flops]
set schedule [read_schedule flow/skew_schedule.csv]
file mkdir $reports/clock
clock_reports $reports/clock

write_db $build/route/global.odb
