source [file dirname [info script]]/open.tcl
# the release layout, or the one named by HANDOFF_LAYOUT (the ECO's)
set layout $build/eco/maglic_cce
if {[info exists env(HANDOFF_LAYOUT)]} {
  set layout $env(HANDOFF_LAYOUT)
}
read_db $layout.odb
set handoff $env(HANDOFF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $handoff/reports

# routed netlist, without fill and taps
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/maglic_cce.v

# instances for the hold-buffer report
set file [open $handoff/reports/instances.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  puts $file "[$inst getName]\t[$master getName]\t[$master getType]\t$area"
}
close $file

# abstract
write_abstract_lef -bloat_occupied_layers $handoff/maglic_cce.lef

# the L-shaped outline as rectangles, one horizontal band between each pair of vertex heights
set corners [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach first $corners second [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [list $left $low $right $high]
  }
}
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
foreach corner $corners {
  lassign $corner x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    lassign $corner notch_x notch_y
  }
}

proc lef_rect {box} {
  set values [lmap value $box { regsub {\.0$} [expr {double($value) / $::dbu}] {} }]
  return "RECT [join $values { }] ;"
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# a cut at a side of a box leaves a whole slab beside it, and only the strip along that side is split around it
proc subtract {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set pieces {}
  foreach box $boxes {
    if {![overlaps $box $cut]} {
      lappend pieces $box
      continue
    }
    lassign $box x1 y1 x2 y2
    set left [expr {max($x1, $cx1)}]
    set right [expr {min($x2, $cx2)}]
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$cx1 <= $x1 || $cx2 >= $x2} {
      if {$cx1 > $x1} { lappend pieces [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend pieces [list $cx2 $y1 $x2 $y2] }
      if {$cy1 > $y1} { lappend pieces [list $left $y1 $right $cy1] }
      if {$cy2 < $y2} { lappend pieces [list $left $cy2 $right $y2] }
    } else {
      if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
      if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
      lappend pieces [list $x1 $low $cx1 $high] [list $cx2 $low $x2 $high]
    }
  }
  return $pieces
}

# pin-access windows
# the link pins end on the notch edges, and need none. A pin that ends short of a notch edge gets a window in the
# obstruction of its layer, from its end to the edge, as wide as the pin plus the layer's spacing to an obstruction
# on each side. The parent's router takes an obstruction for wide metal, so that spacing is the wide one of the
# layer's table (0.072 um on M4 to M7), and a window with only the minimum spacing fails its route.
set windows {}
set paths {}
set pin_names {}
set sizes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [$layer getSpacing [expr {max($width, $height)}]]
      set spacing [$layer getSpacing]
      if {[$box xMin] >= $notch_x && [$box xMax] <= $width && [$box yMax] < $notch_y
          && $notch_y - [$box yMax] < $dbu} {
        set window [list [expr {[$box xMin] - $clearance}] [$box yMax] [expr {[$box xMax] + $clearance}] $notch_y]
        set path [list [expr {[$box xMin] - $spacing}] [$box yMax] [expr {[$box xMax] + $spacing}] $notch_y]
      } elseif {[$box yMin] >= $notch_y && [$box yMax] <= $height && [$box xMax] < $notch_x
          && $notch_x - [$box xMax] < $dbu} {
        set window [list [$box xMax] [expr {[$box yMin] - $clearance}] $notch_x [expr {[$box yMax] + $clearance}]]
        set path [list [$box xMax] [expr {[$box yMin] - $spacing}] $notch_x [expr {[$box yMax] + $spacing}]]
      } else {
        continue
      }
      lassign $window x1 y1 x2 y2
      dict lappend windows [$layer getName] $window
      dict lappend paths [$layer getName] $path
      dict lappend pin_names [$layer getName] [$bterm getName]
      dict lappend sizes [$layer getName] [list [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
    }
  }
}

# metal of the block in the windows
# wires, vias, special wires and pins of every net, and the cells' own shapes, on each layer with a window
set intruders {}
set looked_at 0
proc look_at {layer box owner} {
  global windows intruders looked_at
  if {![dict exists $windows $layer]} return
  incr looked_at
  set index 0
  foreach window [dict get $windows $layer] {
    if {[overlaps $box $window]} {
      dict lappend intruders "$layer $index" [list $box $owner]
    }
    incr index
  }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          look_at [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] "net $name"
        }
      } else {
        look_at [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          "net $name"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        look_at [[$part getTechLayer] getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] \
          "special net $name"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      look_at [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        "pin [$bterm getName]"
    }
  }
}
set reach [list [expr {$notch_x - $dbu}] [expr {$notch_y - $dbu}] $width $height]
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  if {![overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $reach]} continue
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} continue
    set rect [$box getBox]
    $transform apply $rect
    look_at [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
      "instance [$inst getName]"
  }
}

# trimmed windows
# block metal in a window stays obstructed: the window is cut whole and the parts of the metal's own shapes inside
# it go back in, unbloated, since the parent's router keeps its spacing from them. A window squared off beside the
# metal would give that router a wide-metal edge at the minimum spacing from the pin, which it flags. What is left
# open must still hold the pin's width plus the layer's minimum spacing on each side, from the pin's end to the edge.
proc box_text {box} {
  join [lmap value $box { format %.3f [expr {double($value) / $::dbu}] }] " "
}

set kept {}
set trimmed {}
set blocked {}
dict for {key entries} $intruders {
  lassign $key layer index
  set window [lindex [dict get $windows $layer] $index]
  set path [lindex [dict get $paths $layer] $index]
  set pin [lindex [dict get $pin_names $layer] $index]
  lassign $window wx1 wy1 wx2 wy2
  set names {}
  set filled {}
  foreach entry $entries {
    lassign $entry box owner
    lassign $box x1 y1 x2 y2
    if {[overlaps $box $path]} {
      lappend blocked "$pin on $layer, $owner ([box_text $box])"
    }
    lappend names $owner
    lappend filled [list [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}] [expr {min($x2, $wx2)}] \
      [expr {min($y2, $wy2)}]]
  }
  set filled [lsort -unique $filled]
  dict lappend kept $layer {*}$filled
  lappend trimmed [list $pin $layer [lsort -unique $names] $filled]
}
if {[llength $blocked]} {
  error "[llength $blocked] shapes of the block lie within the minimum spacing of a link pin's path to the notch:\
    [join [lrange $blocked 0 9] {, }]"
}

# Pad is obstructed only if the block draws on it, so that the chip's grid can land its vias on the M9 supply pins
set pad_used 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Pad"} {
        set pad_used 1
      }
    }
  }
}

# the notch
# the tool obstructs the bounding rectangle on every layer that the block uses, and each obstruction is cut to the
# L here, less the pin-access windows, which leaves the notch free for the mirror-link PCS. The L also goes in as
# OVERLAP shapes, for a parent whose technology LEF has that layer. A reader without it skips them with a warning.
set file [open $handoff/maglic_cce.lef]
set text [read $file]
close $file
set lines {}
set obstruction 0
set layer ""
set cut 0
set opened {}
foreach line [split $text \n] {
  if {[regexp {^(\s*)OBS\s*$} $line -> indent]} {
    set obstruction 1
    lappend lines $line "$indent  LAYER OVERLAP ;"
    foreach box $outline {
      lappend lines "$indent   [lef_rect $box]"
    }
    continue
  }
  if {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "Pad" && !$pad_used} continue
  } elseif {$obstruction && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
    if {$layer eq "Pad" && !$pad_used} continue
    if {$x1 != 0 || $y1 != 0 || abs($x2 * $dbu - $width) > 1 || abs($y2 * $dbu - $height) > 1} {
      error "obstruction on $layer is not the bounding rectangle: $line"
    }
    set boxes $outline
    if {[dict exists $windows $layer]} {
      foreach window [dict get $windows $layer] {
        set boxes [subtract $boxes $window]
      }
      lappend opened $layer
    }
    if {[dict exists $kept $layer]} {
      lappend boxes {*}[dict get $kept $layer]
    }
    foreach box $boxes {
      lappend lines "$indent[lef_rect $box]"
    }
    incr cut
    continue
  }
  lappend lines $line
}
if {!$cut} {
  error "the abstract has no obstruction to cut"
}
if {[lsort $opened] ne [lsort [dict keys $windows]]} {
  error "pin-access windows on [lsort [dict keys $windows]], but obstructions only on [lsort $opened]"
}
set file [open $handoff/maglic_cce.lef w]
puts -nonewline $file [join $lines \n]
close $file
puts "abstract: $cut obstructions cut to [llength $outline] rectangles, Pad [expr {$pad_used ? "kept" : "left free"}]"
proc microns {values} {
  lmap value [lsort -integer -unique $values] { format %.3f [expr {double($value) / $::dbu}] }
}
dict for {layer size} $sizes {
  puts "abstract: [llength $size] pin windows on $layer, [join [microns [lmap pair $size { lindex $pair 0 }]] {, }] um\
    deep and [join [microns [lmap pair $size { lindex $pair 1 }]] {, }] um wide"
}
set count [llength $trimmed]
puts "abstract: $looked_at shapes of the block on the windows' layers, [llength [concat {*}[dict values $intruders]]]\
  of them in windows, $count [expr {$count == 1 ? "window" : "windows"}] trimmed"
foreach entry $trimmed {
  lassign $entry pin layer names filled
  puts "abstract: window of $pin on $layer trimmed around [join $names {, }], obstructed over\
    [join [lmap box $filled { box_text $box }] {, }] um"
}
