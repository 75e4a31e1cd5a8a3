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
# a pin that its macro's own clock gate drives keeps the gate, which leaves the core clock instead. The gates and
# the pins of ungated macros hang on branches of their own once the tree stands, at the arrivals of the skew
# schedule.
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$term getNet]
    set source [driver $net]
    if {$source ne "" && [is_gate [$source getInst]] && [llength [$net getITerms]] == 2} {
      set gate [$source getInst]
      [$gate findITerm CLK] disconnect
      $net setSigType CLOCK
      lappend macro_gates [list $term $gate]
    } else {
      dict lappend macro_pins $inst $term
      $term disconnect
    }
  }
}
puts "macros: [llength $macro_gates] clock pins behind their own gates, [llength [concat {*}[dict values $macro_pins]]] without"

# core trunk
# the root buffer stands beside the core clock mux at the west edge. One branch runs to the middle of the flops of
# each quadrant, with a repeater at most every 80 um, and ends in a tap buffer whose net the tree builder takes. The
# middle counts every flop of the quadrant, those behind gates too. A quadrant of more than 6,000 flops is split in
# two along its longer side, which keeps its tree one level shallower.
set mux [$block findInst u_core_clock_mux.u_mux]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
set root_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set quadrants {}
set register_gates {}
foreach term [$root_net getITerms] {
  if {![$term isInputSignal]} continue
  set inst [$term getInst]
  if {[is_gate $inst]} {
    lappend register_gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      dict lappend quadrants [quadrant $x $y] [list gate $x $y $inst]
    }
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend quadrants [quadrant $x $y] [list pin $x $y $term]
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

set root [add_buffer BUFx24_ASAP7_75t_SL clktrunk_root [expr {$mux_x + 2 * $dbu}] $mux_y]
[$root findITerm A] connect $root_net

set spacing [expr {80.0 * $dbu}]
set taps {}
set trunk_ends {}
set tap_feeds {}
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
    set repeater [add_buffer BUFx12f_ASAP7_75t_SL clktrunk_${name}_$step $point_x $point_y]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm Y] getNet]
  }
  dict set trunk_ends [quadrant $tap_x $tap_y] $feed
  dict set tap_feeds $name $feed
  set tap [add_buffer BUFx16f_ASAP7_75t_SL clktrunk_${name}_tap $tap_x $tap_y]
  [$tap findITerm A] connect $feed
  set tap_net [[$tap findITerm Y] getNet]
  set ungated 0
  foreach sink $list {
    lassign $sink kind x y object
    if {$kind eq "gate"} {
      incr gate_share($object,$name)
      continue
    }
    $object disconnect
    $object connect $tap_net
    incr ungated
  }
  dict set taps $name $tap
  puts [format "trunk: %s, %d flops, %d of them ungated, tap at %.1f %.1f um, %d repeaters" $name [llength $list] \
    $ungated [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}] [expr {$steps - 1}]]
}

# register gates
# a gate of the core clock stands beside the tap of the area that holds most of its flops, on a gate tap fed from
# the tap's input, and drives one root buffer from which the tree builder grows its subtree out to its flops. The
# gate so takes the place of the tap on the way to its flops. Placed by its flops instead, the gates needed a tree
# of their own ahead of them, which put their flops 100 to 250 ps later than the ungated ones. A gate is not
# copied for the flops that it has in other areas, although copies took 20 ps off the insertion delay, because
# the equivalence proof finds no partner for a copy and ends without an answer. The gates of the other clocks
# stand beside their muxes on a gate tap of their own, and the ungated flops there move to a tap beside the mux,
# which the balance below can delay like any other.
proc gate_label {name} {
  string map {\\ "" [ "_" ] "_" . "_"} $name
}

proc add_root {gate} {
  lassign [$gate getLocation] x y
  set root [add_buffer BUFx12f_ASAP7_75t_SL clkgate_[gate_label [$gate getName]]_root $x $y]
  set output [[$gate findITerm GCLK] getNet]
  $output setSigType CLOCK
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    $term disconnect
    $term connect [[$root findITerm Y] getNet]
  }
  [$root findITerm A] connect $output
  [$root findITerm Y] getNet
}

# every branch below a trunk: its input pin, its clock and the clock pins of its flops
proc add_branch {name input clock pins} {
  dict set ::tree_branches $name [list $input $clock $pins]
}

set tree_branches {}
dict for {name tap} $taps {
  add_branch $name [$tap findITerm A] core_clk [lmap term [[[$tap findITerm Y] getNet] getITerms] {
    expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}
  }]
}

set tap_gates {}
set root_nets {}
foreach gate $register_gates {
  set most {}
  foreach name [dict keys $taps] {
    if {[info exists gate_share($gate,$name)] && ($most eq "" || $gate_share($gate,$name) > [lindex $most 0])} {
      set most [list $gate_share($gate,$name) $name]
    }
  }
  set name [lindex $most 1]
  $gate setLocation {*}[[dict get $taps $name] getLocation]
  add_branch [$gate getName] [$gate findITerm CLK] core_clk [lmap term [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}
  }]
  lappend root_nets [[add_root $gate] getName]
  dict lappend tap_gates $name $gate
}
dict for {name gates} $tap_gates {
  lassign [[dict get $taps $name] getLocation] x y
  set gate_tap [add_buffer BUFx24_ASAP7_75t_SL clktrunk_${name}_gates $x $y]
  [$gate_tap findITerm A] connect [dict get $tap_feeds $name]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$gate_tap findITerm Y] getNet]
  }
  puts "gates: $name, [llength $gates] register gates on the gate tap"
}

set domain_nets {}
foreach {mux clock} {u_link_tx_clock_mux link_tx_clk u_link_rx_clock_mux link_rx_clk u_ring_clock_mux ring_clk} {
  set net [[[$block findInst $mux.u_mux] findITerm Y] getNet]
  set gates [lmap term [$net getITerms] {
    expr {[$term isInputSignal] && [is_gate [$term getInst]] ? [$term getInst] : [continue]}
  }]
  if {![llength $gates]} {
    lappend domain_nets [$net getName]
    continue
  }
  lassign [[$block findInst $mux.u_mux] getLocation] x y
  set tap [add_buffer BUFx16f_ASAP7_75t_SL clk${clock}_tap $x $y]
  set gate_tap [add_buffer BUFx12f_ASAP7_75t_SL clk${clock}_gates $x $y]
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [is_gate [$term getInst]]} continue
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    $term disconnect
    $term connect [[$tap findITerm Y] getNet]
  }
  [$tap findITerm A] connect $net
  [$gate_tap findITerm A] connect $net
  lappend domain_nets [[[$tap findITerm Y] getNet] getName]
  add_branch clk${clock}_tap [$tap findITerm A] $clock $pins
  foreach gate $gates {
    $gate setLocation $x $y
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$gate_tap findITerm Y] getNet]
    add_branch [$gate getName] [$gate findITerm CLK] $clock [lmap term [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}
    }]
    lappend root_nets [[add_root $gate] getName]
  }
  puts "gates: $clock, [llength $gates] register gates beside the mux, [llength $pins] flops on its tap"
}
detailed_placement

# clock trees
# the core leaves grow from the trunk's taps and the gates' root buffers, and the other clocks from their muxes or
# taps at their pins. scan_clk runs from its south-edge pin to the four muxes. The trunk and the trees are built
# from SLVT buffers, which took 45 ps off the latest gated branch at the slow corner against LVT. They count
# toward the SLVT share of the cells, which the repair below bars until its second pass. Delay buffers stay LVT.
set tree_nets [concat [lmap tap [dict values $taps] { [[$tap findITerm Y] getNet] getName }] $root_nets $domain_nets]
lappend tree_nets [[[$block findBTerm scan_clk] getNet] getName]
set tree_cells [get_lib_cells {*/BUF*_ASAP7_75t_SL}]
unset_dont_use $tree_cells
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_slew 50 -max_sink_slew 60 -max_skew 20 -useful_skew 0
set_dont_use $tree_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement

# core flop arrivals
set flops [core_flops]

# gate sizing
# every register gate gets the smallest clock-gate cell that drives its root buffer within the tree's 50 ps of
# slew at the slow corner. The register gates are SLVT like the tree around them.
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set open [lmap name [dict keys $tree_branches] {
  expr {[$block findInst $name] ne "NULL" && [is_gate [$block findInst $name]] ? $name : [continue]}
}]
set register_gate_names $open
foreach size $gate_sizes {
  foreach name $open {
    [$block findInst $name] swapMaster [$db findMaster $size]
  }
  estimate_parasitics -placement
  set open [lmap name $open { expr {[get_property [get_pins $name/GCLK] slew_max] > 50.0 ? $name : [continue]} }]
}

# branch balance
# within each clock, every tap and register gate is brought to the latest branch's mean arrival with BUFx4 delay
# buffers in front of it while the gap is over half a step, then the size of the last delay buffer, or of a new
# small one, takes up the rest. A gate that is late of the others is given a larger cell first. Up to 60 flops of
# each branch are read.
proc branch_mean {name} {
  lassign [dict get $::tree_branches $name] input clock pins
  set step [expr {max(1, [llength $pins] / 60)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend times [arrival [get_pins [lindex $pins $index]] slow $clock]
  }
  mean $times
}

proc branch_means {clock} {
  set means {}
  dict for {name branch} $::tree_branches {
    if {[lindex $branch 1] eq $clock} {
      dict set means $name [branch_mean $name]
    }
  }
  return $means
}

proc spread {means} {
  format "%d branches from %.1f to %.1f ps" [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
    [tcl::mathfunc::max {*}[dict values $means]]
}

proc branch_input_of {name} {
  lindex [dict get $::tree_branches $name] 0
}

foreach clock {core_clk link_tx_clk link_rx_clk ring_clk} {
  set means [branch_means $clock]
  if {[dict size $means] < 2} continue
  puts "balance: $clock, [spread $means]"

  # late gates
  set typical [lindex [lsort -real [dict values $means]] [expr {[dict size $means] / 2}]]
  dict for {name value} $means {
    if {$name ni $register_gate_names || $value - $typical < 20.0} continue
    set gate [$block findInst $name]
    set best [list $value [[$gate getMaster] getName]]
    foreach size [lrange $gate_sizes [expr {[lsearch $gate_sizes [[$gate getMaster] getName]] + 1}] end] {
      $gate swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set mean [branch_mean $name]
      if {$mean < [lindex $best 0]} {
        set best [list $mean $size]
      }
    }
    $gate swapMaster [$db findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
  set means [branch_means $clock]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "balance: $clock, [spread $means] after gate sizing"

  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    dict for {name value} $means {
      if {$latest - $value < 13.0} continue
      set delay($name) [insert_before [branch_input_of $name] BUFx4_ASAP7_75t_L \
        clkbalance_[gate_label $name]_delay[incr delays($name)]]
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
    set means [branch_means $clock]
    puts "balance: $clock, round $round, $changed delay buffers, [spread $means]"
  }
  dict for {name value} $means {
    if {abs($latest - $value) < 4.0} continue
    if {![info exists delay($name)]} {
      set delay($name) [insert_before [branch_input_of $name] BUFx2_ASAP7_75t_L \
        clkbalance_[gate_label $name]_delay[incr delays($name)]]
    }
    set best {}
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      $delay($name) swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set gap [expr {abs($latest - [branch_mean $name])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $size]
      }
    }
    if {[lindex $best 0] > abs($latest - $value) && $delays($name) == 1} {
      remove_before [branch_input_of $name]
    } else {
      $delay($name) swapMaster [$db findMaster [lindex $best 1]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "balance: $clock, [spread [branch_means $clock]] at the end"
}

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
# each quadrant's trunk also feeds a macro tap beside its macros. Every macro clock pin gets a driver in front of its
# pin edge, fed from that tap through a chain of delay buffers whose length sets the pin's arrival. The driver of a
# gated pin is its own clock gate, so that the gate's delay is part of the branch instead of coming on top of it.
set macro_insts [lsort -unique [concat [dict keys $macro_pins] [lmap entry $macro_gates { [lindex $entry 0] getInst }]]]
foreach inst $macro_insts {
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

# the place in front of a pin, and the tap of the macro's quadrant
proc pin_front {inst term master} {
  set pin_box [$term getBBox]
  set box [$inst getBBox]
  set front [expr {3.0 * $::dbu}]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$box xMin] - $front - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $front}]
  }
  list $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}

proc macro_tap {inst} {
  set box [$inst getBBox]
  set tap [dict get $::macro_taps [quadrant [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]]
  [$tap findITerm Y] getNet
}

set branches {}
dict for {inst pins} $macro_pins {
  set master [$db findMaster BUFx4_ASAP7_75t_L]
  lassign [pin_front $inst [lindex $pins 0] $master] x y
  set name [gate_label [$inst getName]]
  set driver [add_buffer BUFx4_ASAP7_75t_L clkmacro_$name $x $y]
  foreach term $pins {
    $term connect [[$driver findITerm Y] getNet]
  }
  [$driver findITerm A] connect [macro_tap $inst]
  set pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  lappend branches [list $inst $driver $pin $name]
}
foreach entry $macro_gates {
  lassign $entry term gate
  set inst [$term getInst]
  set pin_name [[$term getMTerm] getName]
  lassign [pin_front $inst $term [$gate getMaster]] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [macro_tap $inst]
  set pin [get_pins [$inst getName]/$pin_name]
  lappend branches [list $inst $gate $pin [gate_label [$inst getName]]_$pin_name]
}
detailed_placement
estimate_parasitics -placement

# a macro's gate drives the macro's clock pin directly, where only the larger cells keep the slew within 50 ps at
# the slow corner, so each gate starts at the smallest cell that does and is sized only among those
set macro_gate_sizes [lmap size {1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC} { set size ICGx${size}_ASAP7_75t_R }]
set open [lmap branch $branches { expr {[is_gate [lindex $branch 1]] ? [lindex $branch 1] : [continue]} }]
foreach size $macro_gate_sizes {
  foreach gate $open {
    $gate swapMaster [$db findMaster $size]
  }
  estimate_parasitics -placement
  set open [lmap gate $open {
    expr {[get_property [get_pins [$gate getName]/GCLK] slew_max] > 50.0 ? $gate : [continue]}
  }]
}

# branch tuning
# the chain grows while the branch is early and shrinks while it is late, then the driver's size takes up the rest,
# among the buffers for a buffer and among the clock-gate cells for a gate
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
      insert_before [branch_input $driver] BUFx2_ASAP7_75t_L clkmacro_${name}_delay[incr serial($name)]
      incr length
      incr changed
    }
    while {$length > $wanted} {
      remove_before [branch_input $driver]
      incr length -1
      incr changed
    }
  }
  puts "schedule: round $round, $changed chain changes"
  detailed_placement
  estimate_parasitics -placement
  if {!$changed} break
}

set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set mean [flop_mean slow]
foreach branch $branches {
  lassign $branch inst driver pin name
  set best [list [expr {abs([branch_error $branch $mean])}] [[$driver getMaster] getName]]
  set gate [is_gate $driver]
  foreach size [expr {$gate ? $macro_gate_sizes : $buffer_sizes}] {
    $driver swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    if {$gate && [get_property [get_pins [$driver getName]/GCLK] slew_max] > 50.0} continue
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
    if {[$term isOutputSignal] && ![[$inst getMaster] isBlock] && (![[$inst getMaster] isSequential] || [is_gate $inst])} {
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
