set platform $env(FLOW_HOME)/platforms/asap7
set corner $env(MEASURE_CORNER)
set layout $env(MEASURE_LAYOUT)
set spef $env(MEASURE_SPEF)
set output $env(MEASURE_OUTPUT)
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
set_thread_count 1

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}

# one corner a session
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach master $masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_def $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# nets that share an instance's name make the SPEF's inner nodes (net:1) read as pins of that instance, so
# they are renamed here before an extraction of this script's own
set block [ord::get_db_block]
if {$env(MEASURE_OWN_SPEF)} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
    }
  }
}

# parasitics
# the kit has one set of extraction rules, so a SPEF written at one corner serves the others. Extraction alone
# annotates nothing, which is why its SPEF is read back.
if {[file exists $spef]} {
  read_spef $spef
  set source "read $spef"
} else {
  # the LEF gives the cut layers no resistance, so they take the platform's via values in ohms, as in the sign-off's
  # own extraction, whose SPEF this one then equals
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set source "extracted with rcx_patterns.rules"
}

set report [open $output w]
puts $report "corner\t$corner"
puts $report "parasitics\t$source"

# clock arrivals midway between early and late, as the port budgets take them
proc arrival {pin {clock core_clk}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# core flops
# macros, and clock gates whose output is itself a clock, are no sinks of the register tree
set flops 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} continue
  set times [arrival $pin]
  if {![llength $times]} {
    puts $report "missing\t[get_full_name $pin]"
    continue
  }
  puts $report "flop\t[get_full_name $pin]\t[join $times \t]"
  incr flops
}

# flops of the other clocks, the same sinks as above
foreach clock {link_tx_clk link_rx_clk ring_clk} {
  puts $report "period\t$clock\t[get_property [get_clocks $clock] period]"
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[llength [lmap out [get_pins -of_objects $cell -filter "direction == output"] {
      expr {[sta::is_clock $out] ? $out : [continue]}
    }]]} continue
    set times [arrival $pin $clock]
    if {![llength $times]} {
      puts $report "missing\t[get_full_name $pin]"
      continue
    }
    puts $report "sink\t$clock\t[get_full_name $pin]\t[join $times \t]"
  }
}
puts $report "period\tcore_clk\t[get_property [get_clocks core_clk] period]"

# registers on port paths
# the registers that a data input reaches or that reach an output, scan ports included
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in [concat $clock_ports scan_mode scan_en] ? [continue] : $port}
}]
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell]} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach cell [dict keys $port_cells] {
  puts $report "port\t$cell"
}

# slew at every clock pin of a register, a macro or a clock gate
foreach pin [all_registers -clock_pins] {
  puts $report "slew\t[get_full_name $pin]\t[get_property $pin slew_max]"
}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    puts $report "slew\t[get_full_name $pin]\t[get_property $pin slew_max]"
  }
}

# macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {$name ni {clk rclk wclk}} continue
    set pin [get_pins [$inst getName]/$name]
    set times [arrival $pin]
    if {![llength $times]} {
      puts $report "missing\t[get_full_name $pin]"
      continue
    }
    puts $report "macro\t[get_full_name $pin]\t[join $times \t]"
  }
}

# cell areas, at the slow corner alone since they do not depend on it
if {$corner eq "SS"} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    puts $report "cell\t[$inst getName]\t[$master getName]\t[$master getType]\t$area"
  }
  set points [[$block getDieAreaPolygon] getPoints]
  set die {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die [$point getX] [$point getY]
  }
  set core [$block getCoreArea]
  puts $report "die\t$dbu\t[join $die \t]"
  puts $report "core\t$dbu\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
}
puts $report "end\t$flops"
close $report
