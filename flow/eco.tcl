source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
read_db $build/route/maglic_cce.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use $barred
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/eco/reports
file mkdir $reports

# timing on extracted wires
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco/$name.spef
  read_spef $::build/eco/$name.spef
}
extract routed
report_worst_slack -max > $reports/routed_slack.rpt
report_worst_slack -min >> $reports/routed_slack.rpt
report_tns >> $reports/routed_slack.rpt

# macro branches against the schedule on extracted wires
# a branch more than 8 ps off its planned arrival at the slow corner loses or gains delay buffers of its chain, at
# about 18.7 ps each, counted from the routed timing
set flops [core_flops]
set schedule [read_schedule flow/skew_schedule.csv]
set mean [flop_mean slow]
set retune {}
foreach pin [macro_clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[dict exists $retune $inst]} continue
  set error [expr {[arrival $pin slow] - $mean - [lindex [group_of [$inst getName]] 1]}]
  set steps [expr {int(round($error / 18.7))}]
  if {abs($error) > 8.0 && $steps != 0} {
    dict set retune $inst $steps
  }
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
}

# the chain's cells and nets are held against repair, and let go only while a branch is edited
proc hold_branch {driver held} {
  set term [$driver findITerm A]
  set cells [list $driver]
  while {[string match clkmacro_*_delay* [[driver_of [$term getNet]] getName]]} {
    set inst [driver_of [$term getNet]]
    lappend cells $inst
    set term [$inst findITerm A]
  }
  foreach inst $cells {
    $inst setDoNotTouch $held
    foreach pin {A Y} {
      [[$inst findITerm $pin] getNet] setDoNotTouch $held
    }
  }
}

# repair round
# a routed layout that meets setup with the 10 ps guard band, hold and the schedule passes through unchanged. The
# guard band covers the largest gap seen between this extraction and the sign-off's over the worst 200 endpoints
# of each clock.
set guard_band 10.0
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $guard_band || $hold < 0 || [dict size $retune]} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  dict for {inst steps} $retune {
    set clock_pin [lindex [lmap term [$inst getITerms] {
      expr {[[$term getMTerm] getName] in {clk rclk wclk} ? $term : [continue]}
    }] 0]
    set driver [driver_of [$clock_pin getNet]]
    hold_branch $driver 0
    set name [string map {\\ "" [ "_" ] "_" . "_"} [$inst getName]]
    for {set step 0} {$step < $steps && [chain_length $driver] > 0} {incr step} {
      remove_before [$driver findITerm A]
    }
    for {set step 0} {$step < -$steps} {incr step} {
      [insert_before [$driver findITerm A] BUFx2_ASAP7_75t_L clkmacro_${name}_delay_eco$step] setPlacementStatus PLACED
    }
    hold_branch $driver 1
    puts "eco: [$inst getName] chain [expr {-$steps > 0 ? "+" : ""}][expr {-$steps}]"
  }
  repair_timing -setup -setup_margin $guard_band
  unset_dont_touch [scan_enable_nets]
  repair_timing -hold -hold_margin 2
  set_dont_touch [scan_enable_nets]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  connect_supplies
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
      incr added
    }
  }
  puts "eco: $added cells added, setup [format %.1f $setup] ps and hold [format %.1f $hold] ps before"
  write_db $build/eco/maglic_cce.odb
  write_def $build/eco/maglic_cce.def
  extract final
} else {
  puts "eco: nothing to repair"
  write_db $build/eco/maglic_cce.odb
  write_def $build/eco/maglic_cce.def
  file copy -force $build/eco/routed.spef $build/eco/final.spef
}

# reports
report_worst_slack -max > $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns >> $reports/slack.rpt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 -endpoint_path_count 1 -format end \
    > $reports/$name.end.rpt
  report_checks -path_delay min -path_group $name -group_path_count 10 -endpoint_path_count 1 -format end \
    > $reports/$name.hold.rpt
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $reports/paths.rpt

set flops [core_flops]
set schedule [read_schedule flow/skew_schedule.csv]
clock_reports $reports
cell_report $reports/cells.rpt

# signal nets with two pins or more and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set missing [check_port_buffers]
if {[llength $missing]} {
  error "ports that meet logic without a buffer: $missing"
}

set summary [open $reports/summary.txt w]
puts $summary "setup_ps [worst_slack max]"
puts $summary "hold_ps [worst_slack min]"
puts $summary "tns_ps [total_negative_slack]"
puts $summary "unrouted_nets $unrouted"
close $summary
