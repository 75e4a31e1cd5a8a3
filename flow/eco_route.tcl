set platform $env(FLOW_HOME)/platforms/asap7
set work $env(ECO_ROUTE_WORK)
file mkdir $work
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set started [clock milliseconds]

# notch obstruction
# reading the DEF obstructs the whole notch again, flush with its edges, on top of the floorplan's own obstruction
# with a window at each link pin, and the link pins' wires then touch it. It is taken off as the floorplan does.
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] && [[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# nets to route, without their old wiring
set routed {}
set file [open $env(ECO_ROUTE_NETS)]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $env(ECO_ROUTE_NETS) is not in the design"
  }
  if {[$net isSpecial]} {
    error "net $name is a supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name $net
}
close $file

# held nets
# the router moves wires of routed nets to make way, even FIXED ones, but never special wiring. Every other net
# becomes special, and its wire is replaced by the same shapes and vias as special wires.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "eco route: %d nets held with %d shapes, %d to route" $held $shapes [dict size $routed]]

# violations of the router, and those on the routed nets
proc count_violations {path nets} {
  set total 0
  set touching 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr total
    } elseif {[string match "*srcs:*" $line]} {
      foreach source [lrange [split [string trim $line]] 1 end] {
        if {[string match net:* $source] && [dict exists $nets [string map {\\ ""} [string range $source 4 end]]]} {
          incr touching
          break
        }
      }
    }
  }
  close $file
  list $total $touching
}
set plain {}
foreach name [dict keys $routed] {
  dict set plain [string map {\\ ""} $name] 1
}

# clock rule keep-outs
# a held net keeps its non-default rule in name only, so the router would route new wires at the layer's own
# spacing beside the trunks. In this session each of their wires is widened by the rule's extra spacing, on the
# layers above M1 where the pins lie, and release 3.0's wires already keep the rule's spacing from them.
set keepouts 0
set widened {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![$net isSpecial] || [dict exists $routed [$net getName]]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M1"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra <= 0} continue
      lappend widened [odb::dbSBox_create $swire $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE]
      incr keepouts
    }
  }
}
puts "eco route: $keepouts clock wires widened by their rule's extra spacing"

# routing
# the patch's nets are short and keep to M2 and M3. Only where that leaves violations are M4 and M5 opened to
# them, and the clock trunks on M6 and M7 never are.
foreach top {M3 M5} {
  set_routing_layers -signal M2-$top
  file delete $work/router_drc.rpt
  set failed [catch {
    global_route
    detailed_route -output_drc $work/router_drc.rpt
  } message]
  # the widened clock wires break rules of their own, so the router's count is read on the routed nets
  set router [expr {[file exists $work/router_drc.rpt] ? [lindex [count_violations $work/router_drc.rpt $plain] 1] : 0}]
  if {!$failed && $router == 0} break
  if {$top eq "M5"} {
    if {$failed} {
      error $message
    }
    break
  }
  if {$failed} {
    puts "eco route: routing on M2 to $top stopped ($message), routing again up to M5"
  } else {
    puts "eco route: routing on M2 to $top left $router violations, routing again up to M5"
  }
  foreach net [dict values $routed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco route: routed on M2 to $top"

# the clock wires as they are, then a check of the whole layout with the new wires
foreach box $widened {
  odb::dbSBox_destroy $box
}
drt::check_drc -output_file $work/check_drc.rpt
lassign [count_violations $work/check_drc.rpt $plain] checked touching

# open pins
# every pin of a routed net must be reached by metal alone, through shapes that touch on one layer or a via's
# enclosures, since neither count above sees a missing wire
proc touch {a b} {
  lassign $a layer x0 y0 x1 y1
  lassign $b other u0 v0 u1 v1
  expr {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

proc open_pins {net iterator shape} {
  set pieces {}
  set owners {}
  foreach term [$net getITerms] {
    set transform [[$term getInst] getTransform]
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend pieces [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend owners "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend owners [$term getName]
      }
    }
  }
  set via_serial 0
  if {[$net getWire] ne "NULL"} {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        incr via_serial
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          lappend pieces [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          lappend owners "via $via_serial"
        }
      } else {
        set box [$shape getBox]
        lappend pieces [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend owners wire
      }
    }
  }

  # pieces of one pin or one via belong together, and the rest join where they touch
  set count [llength $pieces]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {[lindex $group $i] == [lindex $group $j]} continue
        set owner [lindex $owners $i]
        if {!(($owner ne "wire" && $owner eq [lindex $owners $j]) || [touch [lindex $pieces $i] [lindex $pieces $j]])} continue
        set low [expr {min([lindex $group $i], [lindex $group $j])}]
        set high [expr {max([lindex $group $i], [lindex $group $j])}]
        set group [lmap value $group { expr {$value == $high ? $low : $value} }]
        set changed 1
      }
    }
  }
  set reached {}
  for {set i 0} {$i < $count} {incr i} {
    set owner [lindex $owners $i]
    if {$owner eq "wire" || [string match "via *" $owner]} continue
    dict lappend reached $owner [lindex $group $i]
  }
  set first [lindex [dict values $reached] 0 0]
  set missing {}
  dict for {owner groups} $reached {
    if {$first ni $groups} {
      lappend missing $owner
    }
  }
  return $missing
}

set opens 0
foreach net [dict values $routed] {
  foreach pin [open_pins $net $iterator $shape] {
    incr opens
    puts "eco route: [$net getName] does not reach $pin"
  }
}

# spacing to the clock trunks
# a held net keeps its non-default rule in name only, since the router sees its shapes as special wiring, so the
# wider spacing of the trunks' rule is checked here against every new wire
set new {}
foreach net [dict values $routed] {
  if {[$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set box [$shape getBox]
    lappend new [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set crowded 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set spacing [$layer_rule getSpacing]
      foreach wire $new {
        lassign $wire wire_layer x0 y0 x1 y1
        if {$wire_layer ne $layer} continue
        set dx [expr {max(0, $x0 - [$box xMax], [$box xMin] - $x1)}]
        set dy [expr {max(0, $y0 - [$box yMax], [$box yMin] - $y1)}]
        if {hypot($dx, $dy) < $spacing} {
          incr crowded
          puts "eco route: new wire at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] on [$layer getName] within\
            $spacing nm of [$net getName]"
        }
      }
    }
  }
}

set file [open $work/violations.txt w]
puts $file "router $router"
puts $file "layout_check $checked"
puts $file "layout_check_on_routed_nets $touching"
puts $file "open_pins $opens"
puts $file "clock_rule_spacing $crowded"
close $file

write_def $work/scratch.def
puts [format "eco route: routed in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# splice and compare
exec python3 scripts/splice_routes.py --input $env(ECO_ROUTE_DEF) --routed $work/scratch.def \
  --nets $env(ECO_ROUTE_NETS) --violations $work/violations.txt --out $env(ECO_ROUTE_OUT) \
  --report $work/report.txt >@ stdout 2>@ stderr
