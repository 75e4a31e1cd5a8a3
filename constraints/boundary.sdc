# drivers and loads
# the block's timing views leave the driver out, because the parent's own cells drive the pins there and a driver
# here would be counted twice
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have typical views only, so they take twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

proc port_budget {reference delay inputs outputs {options {}}} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference {*}$options -max $delay $inputs
    set_input_delay {*}$reference {*}$options -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference {*}$options -max $delay $outputs
    set_output_delay {*}$reference {*}$options -min 0 $outputs
  }
}
