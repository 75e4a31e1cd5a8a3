source [file dirname [info script]]/open.tcl
read_db $build/place/placed.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires priced on M5
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# the macros are hung on branches of their own after the tree is built, at the arrivals of the skew schedule
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk rclk wclk}} {
      dict lappend macro_pins $inst [list $term [$term getNet]]
      $term disconnect
    }
  }
}

# clock trees
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

proc arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# skew schedule, against the mean arrival at the core flops
# group offset in ps: state macros early for the state loop, data and check macros early for hold at their inputs,
# log macros late behind the CRC stage, queues on time
set schedule {state -60.0 bank -40.0 log 40.0 queue 0.0}
set mean [mean_clock_arrival core_clk]

proc group_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x34"} { return state }
  if {[string match *g_bank* $name]} { return bank }
  if {[string match *u_log* $name]} { return log }
  if {$master eq "fakeregfile_128x64"} { return queue }
  error "macro $name belongs to no group of the skew schedule"
}

# leaf nets of the core tree, by the place of their buffer
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {[clock_domain $output] ne "u_core_clock_mux"} continue
  set flops 0
  foreach term [$output getITerms] {
    if {[[[$term getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {!$flops} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $output $x $y]
}
puts "schedule: mean core flop arrival [format %.1f $mean] ps, [llength $leaves] leaf nets"

# each macro gets a driver of its own in front of its pin edge. The driver hangs on the nearest leaf net of the
# tree, or on a net further up the path from that leaf to the root where the plan asks for an earlier clock, and
# delay buffers go in series where the branch still comes early.
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc path_to_root {x y} {
  set best {}
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set path {}
  set net [lindex $best 0]
  while {$net ne "" && $net ne "NULL"} {
    lappend path $net
    set term [driver $net]
    if {$term eq "" || ![string match clkbuf* [[$term getInst] getName]]} break
    set net [[[$term getInst] findITerm A] getNet]
  }
  return $path
}

proc insert_delay {driver name step} {
  lassign [$driver getLocation] x y
  set delay [odb::dbInst_create [ord::get_db_block] $::delay_master "clkmacro_${name}_delay$step"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set between [odb::dbNet_create [ord::get_db_block] "clkmacro_${name}_delay$step"]
  $between setSigType CLOCK
  set input [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $between
  [$driver findITerm A] connect $between
}

proc remove_delays {driver} {
  while {1} {
    set term [driver [[$driver findITerm A] getNet]]
    if {$term eq "" || ![string match clkmacro_* [[$term getInst] getName]]} return
    set delay [$term getInst]
    set input [[$delay findITerm A] getNet]
    set between [[$delay findITerm Y] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $between
    [$driver findITerm A] connect $input
  }
}

set branches {}
dict for {inst pins} $macro_pins {
  set pin_box [[lindex $pins 0 0] getBBox]
  set macro_box [$inst getBBox]
  set front [expr {round(3.0 * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$macro_box xMin] - $front}]
  } else {
    set x [expr {[$macro_box xMax] + $front}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name [string map {\\ "" [ "_" ] "_" . "_"} [$inst getName]]
  set driver [odb::dbInst_create $block $branch_master "clkmacro_$name"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "clkmacro_$name"]
  $branch setSigType CLOCK
  [$driver findITerm Y] connect $branch
  foreach pin $pins {
    [lindex $pin 0] connect $branch
  }
  set path [path_to_root $x $y]
  [$driver findITerm A] connect [lindex $path 0]
  set pin [get_pins [$inst getName]/[[[lindex $pins 0 0] getMTerm] getName]]
  lappend branches [list $inst $driver $pin $name $path]
}

# tuning against the mean, which moves as the branches load the tree and the drivers are legalized. A branch
# climbs its path while it is late and takes delay buffers while it is early.
proc tune {} {
  set mean [mean_clock_arrival core_clk]
  foreach branch $::branches {
    lassign $branch inst driver pin name path
    set target [expr {$mean + [dict get $::schedule [group_of $inst]]}]
    remove_delays $driver
    set level 0
    foreach net $path {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $net
      estimate_parasitics -placement
      set error [expr {[arrival $pin] - $target}]
      if {$error <= 8.0} break
      incr level
    }
    for {set step 0} {$error < -8.0 && $step < 8} {incr step} {
      insert_delay $driver $name $step
      estimate_parasitics -placement
      set error [expr {[arrival $pin] - $target}]
    }
  }
}

detailed_placement
estimate_parasitics -placement
tune
detailed_placement
estimate_parasitics -placement
tune
detailed_placement
estimate_parasitics -placement

set reports $build/cts/reports
file mkdir $reports
set mean [mean_clock_arrival core_clk]
set report [open $reports/schedule.rpt w]
puts $report [format "mean core flop arrival %.1f ps" $mean]
foreach branch $branches {
  lassign $branch inst driver pin
  set group [group_of $inst]
  puts $report [format "%-6s %7.1f %7.1f  %s" $group [dict get $schedule $group] [expr {[arrival $pin] - $mean}] [$inst getName]]
}
close $report

# timing with the tree, the port budgets now against the mean arrival
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_worst_slack -max > $reports/slack_before_repair.rpt
report_worst_slack -min >> $reports/slack_before_repair.rpt

# repair with propagated clocks
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement

# hold buffers' share of the standard-cell area
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set report [open $reports/hold_area.rpt w]
puts $report [format "hold buffers %.1f um2 of %.1f um2 standard cells, %.2f%%" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
close $report
report_clock_latency -clock core_clk > $reports/latency.rpt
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

# insertion delay and skew at the core flops, offset groups aside
set times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend times [arrival $pin]
}
set times [lsort -real $times]
set report [open $reports/insertion.rpt w]
puts $report [format "core flops %d, arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
  [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] \
  [expr {[lindex $times end] - [lindex $times 0]}]]
close $report

write_db $build/cts/cts.odb
write_def $build/cts/cts.def
