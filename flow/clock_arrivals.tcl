source [file dirname [info script]]/one_corner.tcl
read_sdc constraints/func.sdc

# the sign-off's own extraction of this corner where a sign-off run has left one, else the layout's
set spef $build/eco/final.spef
if {[info exists env(HANDOFF_SPEF)]} {
  set spef $env(HANDOFF_SPEF)
}
if {[info exists env(SIGNOFF_PARASITICS)] && [file exists $env(SIGNOFF_PARASITICS)/$corner.spef]} {
  set spef $env(SIGNOFF_PARASITICS)/$corner.spef
}
read_spef $spef
set report [open $env(VIEW_FILE) w]
puts $report "corner\t$corner"
puts $report "parasitics\t$spef"

# parasitics
# a driver without parasitics is allowed only where its net has no load, such as an unused carry output
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    puts $report "annotation\t$section\t$count"
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set pin [get_pins -quiet [list $name]]
  if {![llength $pin]} {
    set port [get_ports -quiet [list $name]]
    if {[llength $port]} {
      set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
      puts $report "unannotated_port\t$section\t$name\t[expr {$name in $clock_ports}]"
    } else {
      puts $report "unresolved\t$name"
    }
    continue
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $report "unannotated\t$section\t$name\t$loads"
}

# clock arrivals, early and late
proc arrival {pin {clock core_clk}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# flops of each clock
# the same sinks as the port budgets' mean arrival: rising-edge registers, less macros and clock gates
set block [ord::get_db_block]
set flops 0
foreach clock {core_clk link_tx_clk link_rx_clk ring_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} continue
    set times [arrival $pin $clock]
    if {![llength $times]} {
      puts $report "missing\t[get_full_name $pin]"
      continue
    }
    if {$clock eq "core_clk"} {
      puts $report "flop\t[get_full_name $pin]\t[join $times \t]"
      incr flops
    } else {
      puts $report "register\t$clock\t[get_full_name $pin]\t[join $times \t]"
    }
  }
}

# macro clock pins
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk rclk wclk}} continue
    set pin [get_pins -quiet [list [$inst getName]/[[$term getMTerm] getName]]]
    if {![llength $pin]} {
      puts $report "unresolved\t[$inst getName]/[[$term getMTerm] getName]"
      continue
    }
    set times [arrival $pin]
    if {![llength $times]} {
      puts $report "missing\t[get_full_name $pin]"
      continue
    }
    puts $report "macro\t[get_full_name $pin]\t[join $times \t]"
    incr macros
  }
}
puts $report "end\t$flops\t$macros"
close $report
