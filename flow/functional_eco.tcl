source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
set eco $env(ECO_BUILD)
read_db $build/eco/maglic_cce.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use $barred
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $eco/layout/reports
file mkdir $reports
set block [ord::get_db_block]

# patch edits
# names come as the netlist writes them, and the database keeps the brackets of bus bits escaped
proc find_object {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "patch names no $kind $name"
  }
  return $found
}

set added {}
set touched {}
proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::added $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst pin net} {
  set net [find_object Net $net]
  [[find_object Inst $inst] findITerm $pin] connect $net
  lappend ::touched [$net getName]
}

proc eco_disconnect {inst pin} {
  set term [[find_object Inst $inst] findITerm $pin]
  lappend ::touched [[$term getNet] getName]
  $term disconnect
}

proc eco_remove {inst} {
  set inst [find_object Inst $inst]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      lappend ::touched [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# the release's own extraction times the nets that the patch leaves alone
read_spef $build/eco/final.spef

# cells and pins of each net, to find what a round changed
proc snapshot {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set state [$net getName] [lsort [lmap term [$net getITerms] {
      set inst [$term getInst]
      expr {"[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"}
    }]]
  }
  return $state
}

# start state, to tell new, resized and removed cells and changed nets afterwards
set start_master {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set start_state [snapshot]

remove_fillers
global_route -start_incremental
source $env(ECO_PATCH)

# new cells start at the mean of the placed cells they connect to over nets of up to 20 pins, in passes, so that
# a cell deep in a copied cone follows the cells placed before it. Cells that meet the rest only on wider nets
# take those nets' mean
set unplaced {}
foreach inst $added {
  dict set unplaced [$inst getName] $inst
}
set limit 20
while {[dict size $unplaced]} {
  set placed_now {}
  dict for {name inst} $unplaced {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set others [$net getITerms]
      if {[llength $others] > $limit} continue
      foreach other $others {
        set cell [$other getInst]
        if {$cell eq $inst || [dict exists $unplaced [$cell getName]]} continue
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
      $inst setPlacementStatus PLACED
      lappend placed_now $name
    }
  }
  if {![llength $placed_now]} {
    if {$limit > 20} {
      error "[dict size $unplaced] new cells connect to no placed cell, first [lindex [dict keys $unplaced] 0]"
    }
    set limit 1000000
  }
  foreach name $placed_now {
    dict unset unplaced $name
  }
}

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# legalization moves new and resized cells only
# the legalizer leaves a resized cell that overlaps a held neighbour where it stands, so such a cell is set off
# the site grid first, which makes it move
proc legalize {} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_place [$inst getName]]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set nudged 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_place $name] || [dict get $::start_master $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1}] $y
        incr nudged
        break
      }
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_place $name]
        && [dict get $::start_master $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $held {
    lassign [dict get $::start_place [$inst getName]] x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  puts "eco: $nudged resized release cells set off their overlaps, $moved other release cells moved by the repair"
}

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

# one round of repair on the open database, then routing of every net whose pins, cells or places changed
# since the snapshot. the patch comes from synthesis, without the repair that the release layout had on these
# paths, so its cells are sized and buffered here with the release's guard band of 10 ps.
set repair_index 0
set repair_cells {}
set rerouted {}
proc repair_round {before} {
  # registers keep their cells and places, so that the clock tree's sinks stay as they are
  set_dont_touch [all_registers]
  # no cell moves, clock-tree changes, logic rebuilds or buffer removal, so that release cells keep their places
  # and names and the clock tree stays as it is
  set keep {-skip_cell_moves -skip_last_gasp -skip_remap -skip_buffer_removal}
  set_opt_config -area_per_period 20
  repair_timing -setup -setup_margin 10 {*}$keep
  unset_dont_touch [scan_enable_nets]
  repair_timing -hold -hold_margin 2 {*}$keep
  set_dont_touch [scan_enable_nets]
  legalize
  connect_supplies
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[dict exists $::start_master $name] || [string match eco1_* $name] || [dict exists $::repair_cells $name]
        || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    # hold buffers keep their names, by which the hold-buffer share is counted
    if {![regexp {^hold[0-9]+$} $name]} {
      set name eco1_repair_$::repair_index
      $inst rename $name
    }
    dict set ::repair_cells $name 1
    incr ::repair_index
  }
  set after [snapshot]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::rerouted $name
    incr count
  }
  puts "eco: $count nets to route"
  global_route -end_incremental
  detailed_route -output_drc $::reports/drc.rpt

  # a resized cell can meet wires that ran over the fill beside it, and the router then leaves shorts against
  # nets that it was not given, so those nets lose their wires too and the route is run again
  for {set pass 0} {$pass < 3} {incr pass} {
    set report [open $::reports/drc.rpt]
    set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    set nets [lmap name $nets {string range $name 4 end}]
    set nets [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
    if {![llength $nets]} break
    puts "eco: [llength $nets] nets with router violations are routed again"
    global_route -start_incremental
    foreach name $nets {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend ::rerouted $name
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/drc.rpt
  }
  filler_placement $::fillers
  connect_supplies
}

# timing on extracted wires
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::eco/layout/maglic_cce.spef
  read_spef $::eco/layout/maglic_cce.spef
}

legalize
repair_round $start_state
extract
set round 1
while {$round < 8 && ([worst_slack max] < 10.0 || [worst_slack min] < 0)} {
  puts "eco: setup [worst_slack max] ps and hold [worst_slack min] ps after round $round"
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  repair_round $before
  extract
  incr round
}

set resized 0
set removed {}
dict for {name master} $start_master {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      lappend removed $name
    }
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set moved {}
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $place x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set rerouted [lsort -unique $rerouted]
set listing [open $reports/removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing
set listing [open $reports/moved.txt w]
puts $listing [join [lsort $moved] \n]
close $listing
puts "eco: [llength $added] patch cells, $repair_index repair cells, $resized resized, [llength $removed] removed, \
  [llength $rerouted] nets routed again, $round rounds"

write_db $eco/layout/maglic_cce.odb
write_def $eco/layout/maglic_cce.def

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
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/patch_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/patch_hold.rpt

set flops [core_flops]
set schedule [read_schedule flow/skew_schedule.csv]
clock_reports $reports
cell_report $reports/cells.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set summary [open $reports/summary.txt w]
puts $summary "cells_added [expr {[llength $added] + $repair_index}]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized $resized"
puts $summary "cells_moved [llength $moved]"
puts $summary "nets_rerouted [llength $rerouted]"
puts $summary "setup_ps [worst_slack max]"
puts $summary "hold_ps [worst_slack min]"
puts $summary "tns_ps [total_negative_slack]"
puts $summary "unrouted_nets $unrouted"
close $summary
