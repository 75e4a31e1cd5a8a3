source [file dirname [info script]]/open.tcl
read_db $build/place/global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan units
# a synchronizer's stages stay together in stage order, so that each stage but the last feeds only the next one
# and no chain ends on a first stage
set units {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set name [$inst getName]
  if {[regexp {^(.*sync_stage)[^0-9]*([0-9]+)} $name -> group stage]} {
    dict set synchronizers $domain $group $stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y [list $inst] [[[$inst findITerm CLK] getNet] getName]]
}
if {[info exists synchronizers]} {
  dict for {domain groups} $synchronizers {
    dict for {group stages} $groups {
      set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
      lassign [[lindex $members 0] getLocation] x y
      dict lappend units $domain [list $x $y $members [[[[lindex $members 0] findITerm CLK] getNet] getName]]
    }
  }
}

# chains per domain
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {scan_in*}]]
set longest 800
set flops {}
set chains {}
dict for {domain list} $units {
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  dict set flops $domain $count
  dict set chains $domain [expr {max(1, int(ceil(double($count) / $longest)))}]
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains]]}]
if {$spare < 0} {
  error "[dict size $units] clock domains need more than the $chain_count scan chains: $chains"
}
while {$spare > 0} {
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {domain count} $flops {
    list $domain [expr {double($count) / [dict get $chains $domain]}]
  }]]] 0]
  dict incr chains $worst
  incr spare -1
}

# the units of a half strip by height, in steps of 20 um, and within a step by the clock net that they hang on,
# so that a scan path joins flops behind the same clock gate where it can. A scan path between two gates' flops
# needed a hold buffer wherever their branches of the tree differed at the fast corner.
proc gate_runs {list direction} {
  set step [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed [lmap unit $list {
    set band [expr {[lindex $unit 1] / $step}]
    if {$direction eq "decreasing"} {
      set band [expr {-$band}]
    }
    list [format "%08d %s %012d" [expr {$band + 10000000}] [lindex $unit 3] \
      [expr {$direction eq "decreasing" ? 100000000000 - [lindex $unit 1] : [lindex $unit 1]}]] $unit
  }]
  lmap entry [lsort -index 0 $keyed] { lindex $entry 1 }
}

# chains by location
# each chain takes a vertical strip of its domain's flops, climbs the strip's western half and comes back down the
# eastern half, so that both ends lie near the scan pins on the south edge
set stitched {}
dict for {domain list} $units {
  set count [dict get $chains $domain]
  set list [lsort -integer -index 0 $list]
  set per_chain [expr {int(ceil(double([llength $list]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $list [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $strip]} continue
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set up {}
    set down {}
    foreach unit $strip {
      if {[lindex $unit 0] < $middle} {
        lappend up $unit
      } else {
        lappend down $unit
      }
    }
    set order [concat [gate_runs $up increasing] [gate_runs $down decreasing]]
    set members [concat {*}[lmap unit $order { lindex $unit 2 }]]
    lappend stitched [list [lindex [lindex $order 0] 0] $domain $members]
  }
}
if {[llength $stitched] != $chain_count} {
  error "[llength $stitched] chains made for $chain_count scan ports"
}

# scan ports
# the RTL ties each scan output low, and the buffer and tie cell that drove it go once the chain drives the port
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set next NULL
    set term [driver $net]
    if {$term ne ""} {
      set inst [$term getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# port numbers
# the core chains take the ports from west to east, and the other domains the last four ports in a fixed order,
# which the constraints name to time each idle scan port in func against its chain's clock
set last {u_link_rx_clock_mux 2 u_link_tx_clock_mux 1 u_ring_clock_mux 1}
set ordered [lsort -integer -index 0 [lmap chain $stitched {
  expr {[dict exists $last [lindex $chain 1]] ? [continue] : $chain}
}]]
dict for {domain count} $last {
  set found [lsort -integer -index 0 [lmap chain $stitched {
    expr {[lindex $chain 1] eq $domain ? $chain : [continue]}
  }]]
  if {[llength $found] != $count} {
    error "$domain has [llength $found] scan chains, and the constraints expect $count"
  }
  lappend ordered {*}$found
}

set report [open $build/place/scan_chains.txt w]
set index 0
foreach chain $ordered {
  lassign $chain x domain members
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  remove_dangling $tie
  puts $report "$index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr index
}
close $report
puts "scan: [llength $stitched] chains, [dict size $units] clock domains, flops $flops, chains $chains"

write_db $build/place/stitched.odb
write_def $build/place/stitched.def
