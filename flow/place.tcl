source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
read_db $build/place/stitched.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use [concat $barred $slvt]
set_routing_layers -signal M2-M7 -clock M4-M7

# scan_en buffering from global placement removed
# the placer's timing repair buffers scan_en as a chain along its long late paths, so its buffers and inverters
# go and every scan enable hangs on the port's net again, ready for a tree of its own
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set pending [list [list $scan_enable 0]]
set removed {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inversions
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set inverting [regexp {INV} [[$inst getMaster] getName]]
      lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
      lappend removed $inst
    } elseif {$net ne $scan_enable} {
      if {$inversions % 2} {
        error "[$inst getName] takes scan_en inverted"
      }
      $term disconnect
      $term connect $scan_enable
    }
  }
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}
puts "scan_en: [llength $removed] cells of the placer's buffering removed"

# ports and electrical repair, scan_en tree included
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# port buffers kept
# timing repair would otherwise remove a port's buffer and drive the port from logic. Holding each port's net
# keeps the buffer and its place at the pin, and leaves it free to be sized.
set port_nets {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *_clk [$term getName]]} continue
  if {![llength [$net getITerms]]} continue
  lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]
set missing [check_port_buffers]
if {[llength $missing]} {
  error "ports that meet logic without a buffer: $missing"
}
puts "ports: [llength $port_nets] port nets held"

# scan_en tree kept as built
# timing repair would otherwise rebuild it for area into long chains of small cells, since shift has slack to spare
set tree [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set tree_nets {}
while {[llength $tree]} {
  set tree [lassign $tree net]
  lappend tree_nets [$net getName]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [llength [lsearch -all -exact [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] ? "in" : [$pin isOutputSignal] ? "out" : "supply"}
    }] in]] == 1 && [$inst findITerm Y] ne "NULL"} {
      lappend tree [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_nets $tree_nets]
puts "scan_en tree: [llength $tree_nets] nets"

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $build/place/reports
file mkdir $reports
report_design_area > $reports/area.rpt
report_worst_slack -max > $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns >> $reports/slack.rpt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 -endpoint_path_count 1 -format end \
    > $reports/$name.end.rpt
  report_checks -path_delay max -path_group $name -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $reports/$name.paths.rpt
  report_checks -path_delay max -path_group $name -from [all_registers] -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $reports/$name.registers.rpt
  report_checks -path_delay max -path_group $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/$name.failing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $build/place/placed.odb
write_def $build/place/placed.def
