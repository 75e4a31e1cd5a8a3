source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
read_db $build/place/placed.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use [concat $barred $slvt]
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires priced on M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reports $build/cts/reports
file mkdir $reports

proc quadrant {x y} {
  if {$x >= $::notch_x} {
    return south_east
  }
  expr {$y >= $::notch_y ? "north_west" : "south_west"}
}

# macro clock pins off the tree
# the macros hang on branches of their own once the tree stands, at the arrivals of the skew schedule
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk rclk wclk}} {
      dict lappend macro_pins $inst $term
      $term disconnect
    }
  }
}

# core trunk
# the root buffer stands beside the core clock mux at the west edge. One branch runs to the middle of the flops of
# each quadrant, with a repeater at most every 80 um, and ends in a tap buffer whose net the tree builder takes. A
# quadrant of more than 6,000 flops is split in two along its longer side, which keeps its tree one level shallower.
set mux [$block findInst u_core_clock_mux.u_mux]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
set root_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set quadrants {}
foreach term [$root_net getITerms] {
  if {![$term isInputSignal]} continue
  lassign [[$term getInst] getLocation] x y
  dict lappend quadrants [quadrant $x $y] [list $term $x $y]
}

set groups {}
dict for {name list} $quadrants {
  if {[llength $list] <= 6000} {
    dict set groups $name $list
    continue
  }
  set xs [lmap sink $list { lindex $sink 1 }]
  set ys [lmap sink $list { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $list]
  set half [expr {[llength $sorted] / 2}]
  dict set groups ${name}_1 [lrange $sorted 0 [expr {$half - 1}]]
  dict set groups ${name}_2 [lrange $sorted $half end]
}

set root [add_buffer BUFx24_ASAP7_75t_L clktrunk_root [expr {$mux_x + 2 * $dbu}] $mux_y]
[$root findITerm A] connect $root_net

set spacing [expr {80.0 * $dbu}]
set taps {}
set trunk_ends {}
set tap_of {}
dict for {name list} $groups {
  set tap_x [mean [lmap sink $list { lindex $sink 1 }]]
  set tap_y [mean [lmap sink $list { lindex $sink 2 }]]
  lassign [$root getLocation] x y
  set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
  set steps [expr {int(ceil($length / $spacing))}]
  set feed [[$root findITerm Y] getNet]
  for {set step 1} {$step < $steps} {incr step} {
    # along x first, then along y
    set along [expr {$length * $step / $steps}]
    set run_x [expr {min($along, abs($tap_x - $x))}]
    set point_x [expr {$x + ($tap_x >= $x ? $run_x : -$run_x)}]
    set run_y [expr {$along - $run_x}]
    set point_y [expr {$y + ($tap_y >= $y ? $run_y : -$run_y)}]
    set repeater [add_buffer BUFx12f_ASAP7_75t_L clktrunk_${name}_$step $point_x $point_y]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm Y] getNet]
  }
  dict set trunk_ends [quadrant $tap_x $tap_y] $feed
  set tap [add_buffer BUFx16f_ASAP7_75t_L clktrunk_${name}_tap $tap_x $tap_y]
  [$tap findITerm A] connect $feed
  set tap_net [[$tap findITerm Y] getNet]
  foreach sink $list {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $tap_net
    dict set tap_of [[$term getInst] getName] $name
  }
  dict set taps $name $tap
  puts [format "trunk: %s, %d flops, tap at %.1f %.1f um, %d repeaters" $name [llength $list] \
    [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}] [expr {$steps - 1}]]
}
detailed_placement

# clock trees
# the core leaves grow from the trunk's taps, and the other clocks from their muxes at their pins. scan_clk runs
# from its south-edge pin to the four muxes.
set tree_nets [lmap tap [dict values $taps] { [[$tap findITerm Y] getNet] getName }]
foreach mux {u_link_tx_clock_mux u_link_rx_clock_mux u_ring_clock_mux} {
  lappend tree_nets [[[[$block findInst $mux.u_mux] findITerm Y] getNet] getName]
}
lappend tree_nets [[[$block findBTerm scan_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_slew 50 -max_sink_slew 60 -max_skew 20 -useful_skew 0
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement

# core flop arrivals
set flops [core_flops]

# every fifth flop of each tap, which is close enough for the balance
proc tap_means {} {
  set times {}
  foreach pin [lmap {a b c d e} $::flops { set a }] {
    set tap [dict get $::tap_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]
    dict lappend times $tap [arrival $pin slow]
  }
  dict map {name list} $times { mean $list }
}

# tap balance
# each tap but the latest is held back by delay buffers in front of it. BUFx4 steps come first while the gap is over
# half a step, then the size of the last delay buffer, or of a new small one, is chosen for the least gap.
set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts "balance: [dict map {name value} $means { format %.1f $value }]"
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  dict for {name value} $means {
    if {$latest - $value < 13.0} continue
    set tap [dict get $taps $name]
    set delay($name) [insert_before [$tap findITerm A] BUFx4_ASAP7_75t_L clktrunk_${name}_delay[incr delays($name)]]
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
  set means [tap_means]
  puts "balance: [dict map {name value} $means { format %.1f $value }]"
}
dict for {name value} [tap_means] {
  if {abs($latest - $value) < 4.0} continue
  if {![info exists delay($name)]} {
    set tap [dict get $taps $name]
    set delay($name) [insert_before [$tap findITerm A] BUFx2_ASAP7_75t_L clktrunk_${name}_delay[incr delays($name)]]
  }
  set best {}
  foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    $delay($name) swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set gap [expr {abs($latest - [dict get [tap_means] $name])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $size]
    }
  }
  if {[lindex $best 0] > abs($latest - $value) && $delays($name) == 1} {
    remove_before [[dict get $taps $name] findITerm A]
  } else {
    $delay($name) swapMaster [$db findMaster [lindex $best 1]]
  }
}
detailed_placement
estimate_parasitics -placement
puts "balance: [dict map {name value} [tap_means] { format %.1f $value }]"

# scan_clk balance
# in shift every domain takes scan_clk through its clock mux, behind which the core trunk is far deeper than the
# link and ring trees. Delay buffers in front of each shallower mux's scan input bring the mean scan_clk arrival at
# its flops to the core's, so that the outputs that those flops launch keep their hold against the mean arrival.
# The functional legs of the muxes are left as they are.
set scan_step 16.0
set means [scan_means slow]
puts "scan_clk: [dict map {name value} $means { format %.1f $value }]"
set scan_target [dict get $means u_core_clock_mux]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {domain value} $means {
    if {$domain eq "u_core_clock_mux"} continue
    set steps [expr {int(round(($scan_target - $value) / $scan_step))}]
    if {[incr scan_count($domain) 0] + $steps > 40} {
      error "the scan_clk leg of $domain would need more than 40 delay buffers"
    }
    set input [[$block findInst $domain.u_mux] findITerm B1]
    for {set step 0} {$step < $steps} {incr step} {
      insert_before $input BUFx2_ASAP7_75t_L clkscan_${domain}_delay[incr scan_serial($domain)]
      incr scan_count($domain)
      incr changed
    }
    for {set step 0} {$step < -$steps && [incr scan_count($domain) 0] > 0} {incr step} {
      remove_before $input
      incr scan_count($domain) -1
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
  set means [scan_means slow]
  puts "scan_clk: [dict map {name value} $means { format %.1f $value }]"
}

# skew schedule against the mean arrival at the core flops
set schedule [read_schedule flow/skew_schedule.csv]

# macro branches
# each quadrant's trunk also feeds a macro tap beside its macros. Every macro gets a driver in front of its pin
# edge, fed from that tap through a chain of delay buffers whose length sets the macro's arrival.
set macro_taps {}
dict for {inst pins} $macro_pins {
  set box [$inst getBBox]
  dict lappend macro_quadrants [quadrant [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]] $inst
}
dict for {name insts} $macro_quadrants {
  set tap_x [mean [lmap inst $insts { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }]]
  set tap_y [mean [lmap inst $insts { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]]
  set tap [add_buffer BUFx12f_ASAP7_75t_L clkmacro_${name}_tap $tap_x $tap_y]
  [$tap findITerm A] connect [dict get $trunk_ends $name]
  dict set macro_taps $name $tap
}

set branches {}
dict for {inst pins} $macro_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set box [$inst getBBox]
  set front [expr {3.0 * $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$box xMin] - $front}]
  } else {
    set x [expr {[$box xMax] + $front}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name [string map {\\ "" [ "_" ] "_" . "_"} [$inst getName]]
  set driver [add_buffer BUFx4_ASAP7_75t_L clkmacro_$name $x $y]
  foreach term $pins {
    $term connect [[$driver findITerm Y] getNet]
  }
  set quadrant [quadrant [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  [$driver findITerm A] connect [[[dict get $macro_taps $quadrant] findITerm Y] getNet]
  set pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  lappend branches [list $inst $driver $pin $name]
}

# branch tuning
# the chain grows while the branch is early and shrinks while it is late, then the driver's size takes up the rest
proc branch_error {branch mean} {
  lassign $branch inst driver pin
  expr {[arrival $pin slow] - $mean - [lindex [group_of [$inst getName]] 1]}
}

set step 17.0
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  set mean [flop_mean slow]
  foreach branch $branches {
    lassign $branch inst driver pin name
    set error [branch_error $branch $mean]
    set length [chain_length $driver]
    set wanted [expr {max(0, $length + int(round(-$error / $step)))}]
    while {$length < $wanted} {
      insert_before [$driver findITerm A] BUFx2_ASAP7_75t_L clkmacro_${name}_delay[incr serial($name)]
      incr length
      incr changed
    }
    while {$length > $wanted} {
      remove_before [$driver findITerm A]
      incr length -1
      incr changed
    }
  }
  puts "schedule: round $round, $changed chain changes"
  detailed_placement
  estimate_parasitics -placement
  if {!$changed} break
}

set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set mean [flop_mean slow]
foreach branch $branches {
  lassign $branch inst driver pin name
  set best [list [expr {abs([branch_error $branch $mean])}] [[$driver getMaster] getName]]
  foreach size $sizes {
    $driver swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([branch_error $branch $mean])}]
    if {$error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $driver swapMaster [$db findMaster [lindex $best 1]]
}
detailed_placement
estimate_parasitics -placement

# the tree stands
# repair and legalization leave every clock cell and net as it is, so the schedule holds
set clock_cells {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [$net getName]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      lappend clock_cells [$inst getName]
      $inst setPlacementStatus FIRM
    }
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "tree: [llength $clock_cells] cells and [llength $clock_nets] nets held"

file mkdir $reports/before_repair
clock_reports $reports/before_repair

# timing with the tree, the port budgets now against the mean arrival
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_worst_slack -max > $reports/slack_before_repair.rpt
report_worst_slack -min >> $reports/slack_before_repair.rpt
report_tns >> $reports/slack_before_repair.rpt

# setup repair
# RVT and LVT first, then SLVT for the paths that are still late, so that SLVT goes only where it is needed
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt
repair_timing -setup -setup_margin 5
detailed_placement
estimate_parasitics -placement

# hold repair at both corners
# the scan_en distribution is held against setup repair, which would rebuild it for area, but hold repair
# reaches it
unset_dont_touch [scan_enable_nets]
repair_timing -hold -hold_margin 5
set_dont_touch [scan_enable_nets]
detailed_placement
estimate_parasitics -placement

# reports
cell_report $reports/cells.rpt
clock_reports $reports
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

write_db $build/cts/cts.odb
write_def $build/cts/cts.def
