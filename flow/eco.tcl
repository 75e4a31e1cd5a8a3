source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
source $env(TIMING_SETTINGS)
read_db $build/route/maglic_cce.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

set_dont_use $barred
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/eco/reports
file mkdir $reports

# timing on extracted wires
# the open extractor of flow/extract.tcl writes the sign-off's own parasitics, where this tool's extraction read
# bank 0's macro clock pins 6 ps early and port hold in shift at the fast corner 4 ps optimistic
proc extract {name} {
  write_def $::build/eco/$name.def
  set ::env(EXTRACT_DEF) $::build/eco/$name.def
  set ::env(EXTRACT_SPEF) $::build/eco/$name.spef
  exec openroad -no_splash -exit flow/extract.tcl > $::build/eco/$name.extract.log 2>@1
  file delete $::build/eco/$name.def
  read_spef $::build/eco/$name.spef
}
extract routed

# constraints after the parasitics
# each port budget counts from the register nearest the mean clock arrival, which is picked when the constraints
# are read. Read on bare pins, that pick reached the ports 5 ps late of the mean at the fast corner.
read_sdc constraints/flow.sdc
report_worst_slack -max > $reports/routed_slack.rpt
report_worst_slack -min >> $reports/routed_slack.rpt
report_tns >> $reports/routed_slack.rpt

# macro branches against the schedule on extracted wires
# a branch more than 8 ps off its planned arrival at the slow corner loses or gains delay buffers of its chain, at
# about 18.7 ps each, as the project's own measure of the routed layout reads the error with the sign-off's timer
# and parasitics
set flops [core_flops]
set schedule [read_schedule flow/skew_schedule.csv]
set errors {}
set file [open $build/route/schedule/skew_schedule.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+/[rw]?clk)\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+([-+][0-9.]+)} $line -> name error]} {
    dict set errors $name $error
  }
}
close $file
set retune {}
foreach pin [macro_clock_pins] {
  set error [dict get $errors [get_full_name $pin]]
  set steps [expr {int(round($error / 18.7))}]
  if {abs($error) > 8.0 && $steps != 0} {
    dict set retune [get_full_name $pin] $steps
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
  set term [branch_input $driver]
  set cells [list $driver]
  while {[string match clkmacro_*_delay* [[driver_of [$term getNet]] getName]]} {
    set inst [driver_of [$term getNet]]
    lappend cells $inst
    set term [$inst findITerm A]
  }
  foreach inst $cells {
    $inst setDoNotTouch $held
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
      if {[[$term getMTerm] getName] in {A Y CLK GCLK}} {
        [$term getNet] setDoNotTouch $held
      }
    }
  }
}

# late register groups
# the tree builder balances each register gate to the latest branch on estimated wires, and a gate that stands far
# from its flip-flops can come out late on the extracted ones. While the latest core flip-flop at the slow corner is
# within 4 ps of the 380 ps insertion limit, each gate that feeds such a flip-flop through a balance delay buffer
# loses that buffer, as a macro branch does in the retune.
set insertion_limit 380.0
set insertion_keep 4.0
set late_gates {}
foreach pin $flops {
  if {[arrival $pin slow] <= $insertion_limit - $insertion_keep} continue
  set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set driver [driver_of [$term getNet]]
    if {$driver eq "" || [is_gate $driver]} break
    set term [branch_input $driver]
    if {$term eq "NULL"} {
      set driver ""
      break
    }
  }
  if {$driver ne ""} {
    dict set late_gates [$driver getName] $driver
  }
}
set unbalanced {}
dict for {name gate} $late_gates {
  set term [$gate findITerm CLK]
  set balance [driver_of [$term getNet]]
  if {$balance eq "" || ![string match clkbalance_*_delay* [$balance getName]]} continue
  lappend unbalanced [list $gate [$balance getName]]
}

# port buffer of desc_out_ready
# the hold repair ahead of routing can size the port's buffer down to a hold cell. On layout 17 that HB1xp67 drove
# the cone's four loads with 64 ps of slew and, with the hold buffer behind it, left 46.9 ps of setup at SS, where
# layout 16's BUFx3 had left 98. The buffer takes the fastest of these cells with which every path through it keeps
# 8 ps of hold, and stays as it is if none does.
set trim_keep 8.0
set resized {}
foreach pin [get_pins -of_objects [get_nets desc_out_ready] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match HB* $master]} continue
  set name [get_full_name $cell]
  set before [get_property [get_pins $name/Y] slack_max]
  set chosen ""
  foreach candidate {BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    replace_cell $cell $candidate
    set hold [get_property [get_pins $name/Y] slack_min]
    set setup [get_property [get_pins $name/Y] slack_max]
    puts [format "eco: port buffer %s as %s, setup %.1f ps, hold %.1f ps" $name $candidate $setup $hold]
    if {$hold >= $trim_keep && $setup > $before} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $master
    puts "eco: port buffer $name kept as $master"
    continue
  }
  lappend resized $name
  puts [format "eco: port buffer %s from %s to %s, setup %.1f to %.1f ps" $name $master $chosen $before $setup]
}

# hold buffers on the desc_out_ready paths
# hold repair ahead of routing leaves these paths 35 to 45 ps of hold slack on the extracted wires, in up to five
# buffers, and each buffer costs about 30 ps of the 50 ps of setup slack that they must keep at the slow corner. A
# buffer is taken off while the paths through it keep 8 ps of hold slack. The budget is the worst hold of the paths
# through the buffer, not of its endpoints, whose worst hold comes from other registers, less the fast delay of
# every buffer already taken off ahead of the same endpoints.
set trim_target 60.0
set candidates {}
foreach cell [get_fanout -from [get_ports desc_out_ready] -only_cells] {
  set name [get_full_name $cell]
  if {![string match hold* $name]} continue
  set setup [get_property [get_pins $name/Y] slack_max]
  if {$setup >= $trim_target} continue
  set delay 0.0
  foreach edge {rise fall} {
    set through [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
    set delay [expr {max($delay, $through)}]
  }
  lappend candidates [list $name $setup $delay [get_property [get_pins $name/Y] slack_min]]
}
set removed {}
set trimmed {}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate name setup delay hold
  set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {get_full_name $pin}]
  set ahead 0.0
  foreach end $ends {
    if {[dict exists $removed $end]} {
      set ahead [expr {max($ahead, [dict get $removed $end])}]
    }
  }
  if {$hold - $delay - $ahead < $trim_keep} continue
  foreach end $ends {
    dict set removed $end [expr {$ahead + $delay}]
  }
  lappend trimmed $name
  puts [format "eco: %s off the desc_out_ready paths, setup %.1f ps, hold %.1f ps, fast delay %.1f ps" $name $setup \
    $hold $delay]
}

# hold at the ports
# every endpoint within six cells of an input port that has less than 2 ps of hold slack, the repair's own margin,
# gets one hold buffer at its pin, where it has 40 ps of setup slack to spare. On the sign-off's parasitics this
# session read all 1,177 such endpoints of layout 14 within 0.6 ps of the sign-off's hold.
set port_keep 2.0
set padded {}
set port_inputs [lmap port [get_ports -filter "direction == input" {host_* desc_* ring_* scan_in* link_rx_data* link_rx_valid}] {
  expr {[get_full_name $port] eq "ring_clk" ? [continue] : $port}
}]
foreach pin [get_fanout -from $port_inputs -endpoints_only -levels 6] {
  set hold_slack [get_property $pin slack_min]
  if {$hold_slack eq "" || $hold_slack >= $port_keep || [get_property $pin slack_max] < 40.0} continue
  lappend padded [get_full_name $pin]
  puts [format "eco: hold buffer at %s, hold %.1f ps" [get_full_name $pin] $hold_slack]
}

# repair round
# a routed layout that meets setup with the 10 ps guard band, hold and the schedule passes through unchanged. The
# band was sized to the largest gap between the layout tool's own extraction and the sign-off over the worst 200
# endpoints of each clock. On the sign-off's parasitics the worst 1,000 endpoints read within 0.4 ps of it, and
# the band is kept as margin for the repair, which times the nets that it changes on estimates.
set guard_band 10.0
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $guard_band || $hold < 0 || [dict size $retune] || [llength $unbalanced] || [llength $trimmed] ||
    [llength $padded] || [llength $resized]} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  dict for {pin_name steps} $retune {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock_pin [$inst findITerm [get_property $pin lib_pin_name]]
    set driver [driver_of [$clock_pin getNet]]
    hold_branch $driver 0
    set name [string map {\\ "" [ "_" ] "_" . "_" / "_"} $pin_name]
    for {set step 0} {$step < $steps && [chain_length $driver] > 1} {incr step} {
      remove_before [branch_input $driver]
    }
    # the last buffer of a chain keeps the gate off its tap's net, whose other branches it would slow and whose
    # long wire would then reach the gate's clock pin with a slow edge, so a step that would take it off makes it
    # SLVT instead, which is about a third of a step faster
    if {$step < $steps && [chain_length $driver] == 1} {
      set last [driver_of [[branch_input $driver] getNet]]
      $last swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
      puts "eco: $pin_name last chain buffer [$last getName] made SLVT"
    }
    for {set step 0} {$step < -$steps} {incr step} {
      [insert_before [branch_input $driver] BUFx2_ASAP7_75t_L clkmacro_${name}_delay_eco$step] setPlacementStatus PLACED
    }
    hold_branch $driver 1
    puts "eco: $pin_name chain [expr {-$steps > 0 ? "+" : ""}][expr {-$steps}]"
  }
  foreach late $unbalanced {
    lassign $late gate name
    set buffer [[ord::get_db_block] findInst $name]
    $buffer setDoNotTouch 0
    foreach term [$buffer getITerms] {
      if {[$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 0
      }
    }
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    remove_before [$gate findITerm CLK]
    $gate setDoNotTouch $held
    [[$gate findITerm CLK] getNet] setDoNotTouch $held
    puts "eco: $name taken off ahead of the late gate [$gate getName]"
  }
  foreach name $trimmed {
    remove_buffers [get_cells $name]
  }
  set count 0
  foreach name $padded {
    set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name port_hold$count \
      -net_name port_hold$count]
    set buffer [[ord::get_db_block] findInst [get_full_name $inst]]
    $buffer setLocation {*}[$load getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  # the repair below times these paths on global-route estimates, which show them about 35 ps short of hold where
  # the extraction above does not, so their cells and nets are held while it runs, trimmed or not. Left free on
  # layout 16, the hold repair took the paths from 68.8 to 19.9 ps of setup where the extraction read 17.5 ps of
  # hold.
  set held_cells [lmap cell [get_fanout -from [get_ports desc_out_ready] -only_cells] {
    expr {[get_full_name $cell] eq "" || [get_property $cell is_sequential] ? [continue] : $cell}
  }]
  set held_nets [get_nets -of_objects [get_pins -of_objects $held_cells]]
  set_dont_touch $held_cells
  set_dont_touch $held_nets
  repair_timing -setup -setup_margin $guard_band
  unset_dont_touch [scan_enable_nets]
  repair_timing -hold -hold_margin 2
  set_dont_touch [scan_enable_nets]
  unset_dont_touch $held_cells
  unset_dont_touch $held_nets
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
report_checks -from [get_ports desc_out_ready] -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $reports/desc_out_ready.rpt
report_checks -from [get_ports desc_out_ready] -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $reports/desc_out_ready.rpt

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
