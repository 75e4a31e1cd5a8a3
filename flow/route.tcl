source [file dirname [info script]]/open.tcl
read_db $build/route/global.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/route/reports

# detailed routing
# ASAP7's technology LEF has no antenna rules, so the router's antenna step finds nothing to mend
detailed_route -output_drc $reports/drc.rpt

# fill
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies

check_antennas -report_file $reports/antenna.rpt

write_db $build/route/maglic_cce.odb
write_def $build/route/maglic_cce.def
