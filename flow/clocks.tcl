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

proc chain_length {driver} {
  set count 0
  set term [$driver findITerm A]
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

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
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

# core flops, every register of core_clk but the macros
proc core_flops {} {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[on_macro $pin]} continue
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

# planned and achieved offset of every macro clock pin, and the insertion delay and skew of the core flops
proc clock_reports {directory} {
  set schedule [open $directory/schedule.rpt w]
  set insertion [open $directory/insertion.rpt w]
  foreach scene {slow fast} {
    set times [lsort -real [lmap pin $::flops { arrival $pin $scene }]]
    set mean [mean $times]
    puts $insertion [format "%s core flops %d, arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
      $scene [llength $times] $mean [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $schedule [format "%s mean core flop arrival %.1f ps" $scene $mean]
    foreach pin [macro_clock_pins] {
      lassign [group_of [get_full_name [get_cells -of_objects $pin]]] group planned
      set achieved [expr {[arrival $pin $scene] - $mean}]
      puts $schedule [format "%s %-6s %7.1f %7.1f %6.1f  %s" $scene $group $planned $achieved \
        [expr {$achieved - $planned}] [get_full_name $pin]]
    }
  }
  close $schedule
  close $insertion
}

# hold buffers and SLVT cells among the standard cells, fill and taps aside
proc cell_report {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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
