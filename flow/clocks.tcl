proc add_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# a new buffer in front of one input pin, at the place of that pin's cell
proc insert_before {term master name} {
  lassign [[$term getInst] getLocation] x y
  set inst [add_buffer $master $name $x $y]
  [$inst findITerm A] connect [$term getNet]
  $term disconnect
  $term connect [[$inst findITerm Y] getNet]
  return $inst
}

proc remove_before {term} {
  set inst [[lindex [lmap other [[$term getNet] getITerms] {
    expr {[$other isOutputSignal] ? $other : [continue]}
  }] 0] getInst]
  set input [[$inst findITerm A] getNet]
  set between [$term getNet]
  $term disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $between
  $term connect $input
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# the input of a branch's driver, a buffer's A or a clock gate's CLK
proc branch_input {driver} {
  if {[is_gate $driver]} {
    return [$driver findITerm CLK]
  }
  $driver findITerm A
}

proc chain_length {driver} {
  set count 0
  set term [branch_input $driver]
  while {[string match clkmacro_*_delay* [[[lindex [lmap other [[$term getNet] getITerms] {
    expr {[$other isOutputSignal] ? $other : [continue]}
  }] 0] getInst] getName]]} {
    incr count
    set term [[[lindex [lmap other [[$term getNet] getITerms] {
      expr {[$other isOutputSignal] ? $other : [continue]}
    }] 0] getInst] findITerm A]
  }
  return $count
}

proc arrival {pin scene {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the SRAM macros by their masters, since the timer does not mark them as macros
proc on_macro {pin} {
  string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

# core flops, every register of core_clk but the macros and the clock gates, gated flops included
proc core_flops {} {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[on_macro $pin] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend found $pin
  }
  return $found
}

proc flop_mean {scene} {
  mean [lmap pin $::flops { arrival $pin $scene }]
}

# skew schedule, one macro pattern a line
proc read_schedule {path} {
  set schedule {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] group pattern planned
    lappend schedule [list $group $pattern $planned]
  }
  close $file
  return $schedule
}

proc group_of {name} {
  foreach entry $::schedule {
    lassign $entry group pattern planned
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return [list $group $planned]
    }
  }
  error "macro $name belongs to no group of the skew schedule"
}

proc macro_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![on_macro $pin]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach name {clk rclk wclk} {
      lappend found {*}[get_pins -quiet $cell/$name]
    }
  }
  lsort -unique $found
}

# mean scan_clk arrival at the flops of each clock mux
# scan_mode is held at 1 while they are read, as in shift, because with scan_mode free the timer also carries its
# data arrival through each mux and reports that as a scan_clk arrival at the flops
proc scan_means {scene} {
  set_case_analysis 1 [get_ports scan_mode]
  set means {}
  foreach {domain clock} {u_core_clock_mux core_clk u_link_tx_clock_mux link_tx_clk u_link_rx_clock_mux link_rx_clk
                          u_ring_clock_mux ring_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[on_macro $pin]} continue
      lappend pins $pin
    }
    if {$clock eq "core_clk"} {
      set pins [lmap {a b c d e} $pins { set a }]
    }
    dict set means $domain [mean [lmap pin $pins { arrival $pin $scene scan_clk }]]
  }
  unset_case_analysis [get_ports scan_mode]
  return $means
}

# clock pins of the registers that a data input reaches or that reach an output, scan ports included, by clock
proc port_registers {} {
  set clock_of {}
  foreach clock {core_clk link_tx_clk link_rx_clk ring_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[on_macro $pin] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set clock_of [get_full_name [get_cells -of_objects $pin]] [list $clock $pin]
    }
  }
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in [concat $clock_ports scan_mode scan_en] ? [continue] : $port}
  }]
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![dict exists $clock_of [get_full_name $cell]]} continue
    set cell [get_full_name $cell]
    lassign [dict get $clock_of $cell] clock clock_pin
    dict set found $clock [get_full_name $clock_pin] $clock_pin
  }
  return $found
}

# the mean arrival of every register of a clock, macros and gates aside
proc clock_mean {clock scene} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[on_macro $pin] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend times [arrival $pin $scene $clock]
  }
  mean $times
}

# planned and achieved offset of every macro clock pin, the insertion delay and skew of the core flops, the
# registers on port paths against their clock's mean, and the slew at the clock pins, against the specification's
# limits
proc clock_reports {directory} {
  set schedule [open $directory/schedule.rpt w]
  set insertion [open $directory/insertion.rpt w]
  set ports [port_registers]
  set verdict {pass MISS}
  foreach scene {slow fast} {
    set arrivals {}
    foreach pin $::flops {
      dict set arrivals [get_full_name $pin] [arrival $pin $scene]
    }
    set times [lsort -real [dict values $arrivals]]
    set mean [mean $times]
    set skew [expr {[lindex $times end] - [lindex $times 0]}]
    puts $insertion [format "%s core flops %d, arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
      $scene [llength $times] $mean [lindex $times 0] [lindex $times end] $skew]
    puts $insertion [format "%s insertion %.1f ps, limit 380 at the slow corner, %s" $scene [lindex $times end] \
      [lindex $verdict [expr {$scene eq "slow" && [lindex $times end] > 380.0}]]]
    puts $insertion [format "%s skew %.1f ps, limit 60, %s" $scene $skew [lindex $verdict [expr {$skew > 60.0}]]]
    puts $schedule [format "%s mean core flop arrival %.1f ps" $scene $mean]
    set worst 0.0
    foreach pin [macro_clock_pins] {
      lassign [group_of [get_full_name [get_cells -of_objects $pin]]] group planned
      set achieved [expr {[arrival $pin $scene] - $mean}]
      set worst [expr {max($worst, abs($achieved - $planned))}]
      puts $schedule [format "%s %-6s %7.1f %7.1f %6.1f  %s" $scene $group $planned $achieved \
        [expr {$achieved - $planned}] [get_full_name $pin]]
    }
    puts $insertion [format "%s offsets within %.1f ps of plan, limit 15 at the slow corner, %s" $scene $worst \
      [lindex $verdict [expr {$scene eq "slow" && $worst > 15.0}]]]
    dict for {clock pins} $ports {
      set period [get_property [get_clocks $clock] period]
      set limit [expr {max(0.05 * $period, 30.0)}]
      if {$clock eq "core_clk"} {
        set clock_mean $mean
        set times [lmap name [dict keys $pins] { dict get $arrivals $name }]
      } else {
        set clock_mean [clock_mean $clock $scene]
        set times [lmap pin [dict values $pins] { arrival $pin $scene $clock }]
      }
      set far [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $clock_mean)} }]]
      puts $insertion [format "%s port registers of %s %d, farthest %.1f ps from the mean, limit %.1f, %s" $scene \
        $clock [llength $times] $far $limit [lindex $verdict [expr {$far > $limit}]]]
    }
  }

  # clock-pin slew, worst over the loaded corners, which the slow one sets
  set worst {0.0 none}
  foreach pin [concat [all_registers -clock_pins] [gate_clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  puts $insertion [format "clock-pin slew %.1f ps at %s, limit 60 at the typical corner, %s" {*}$worst \
    [lindex $verdict [expr {[lindex $worst 0] > 60.0}]]]
  puts $insertion [gate_report $directory/gates.rpt]
  close $schedule
  close $insertion
  set scan [open $directory/scan_clock.rpt w]
  foreach scene {slow fast} {
    puts $scan "$scene [dict map {name value} [scan_means $scene] { format %.1f $value }]"
  }
  close $scan
}

# the registers that a clock net reaches through the buffers of its tree
proc clock_sinks {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set output [[$term getInst] findITerm Y]
      if {$output ne "NULL" && [[$term getMTerm] getName] eq "A"} {
        lappend pending [$output getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

proc gate_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst]} {
      lappend found [get_pins [$inst getName]/CLK]
    }
  }
  return $found
}

# setup and hold slack at the enable of every clock gate, worst setup first
proc gate_report {path} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} continue
    set name [$inst getName]
    set loads {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      if {[[[$term getInst] getMaster] isBlock]} {
        set loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    if {$loads eq ""} {
      set loads "[clock_sinks [[$inst findITerm GCLK] getNet]] registers"
    }
    set enable [get_pins $name/ENA]
    lappend rows [list [get_property $enable slack_max] [get_property $enable slack_min] $name \
      [[$inst getMaster] getName] [clock_domain [[$inst findITerm CLK] getNet]] $loads]
  }
  set report [open $path w]
  puts $report [format "%-9s %-9s %-48s %-20s %-22s %s" setup hold gate cell domain drives]
  foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%9.1f %9.1f %-48s %-20s %-22s %s" {*}$row]
  }
  close $report
  if {[llength $rows]} {
    set worst [lindex [lsort -real -index 0 $rows] 0]
    set hold [lindex [lsort -real -index 1 $rows] 0]
    return [format "gates: %d, worst enable setup %.1f ps at %s, worst enable hold %.1f ps at %s" \
      [llength $rows] [lindex $worst 0] [lindex $worst 2] [lindex $hold 1] [lindex $hold 2]]
  }
  return "gates: none"
}

# hold buffers and SLVT cells among the standard cells, fill, taps and spares aside
proc cell_report {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set report [open $path w]
  puts $report [format "cells %d, area %.1f um2" $cells $cell_area]
  puts $report [format "hold buffers %.1f um2, %.2f%% of the standard-cell area" $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
  puts $report [format "SLVT cells %d, %.2f%% of the cells" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
  puts $report [format "spare cells %d, %.1f um2, left out of the figures above" $spares $spare_area]
  close $report
}

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side]
  lindex $text end
}

proc total_negative_slack {} {
  with_output_to_variable text [list report_tns]
  lindex $text end
}

# the scan_en distribution, from the port through its buffers and inverters to the scan flops
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm scan_en] getNet]]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets [$net getName]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  get_nets $nets
}

# every port but the clocks must meet a buffer or an inverter, and nothing else, on its side of the port net
proc check_port_buffers {} {
  set missing {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *_clk [$term getName]]} continue
    set cells [$net getITerms]
    if {![llength $cells]} continue
    foreach cell $cells {
      if {![regexp {^(BUF|HB|INV)} [[[$cell getInst] getMaster] getName]]} {
        lappend missing [$term getName]
        break
      }
    }
  }
  return $missing
}
