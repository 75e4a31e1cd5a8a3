set platform $env(FLOW_HOME)/platforms/asap7
set abstract $env(ABSTRACT_LEF)
set out $env(ABSTRACT_OUT)
file mkdir $out
set_thread_count 6
set results {}

proc result {key passed text} {
  lappend ::results [list $key $passed $text]
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# outline of the block, from its routed DEF
set file [open $env(ABSTRACT_OUTLINE)]
set header [read $file 20000]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> dbu]} {
  error "$env(ABSTRACT_OUTLINE) gives no DEF units"
}
if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $header -> text]} {
  error "$env(ABSTRACT_OUTLINE) has no DIEAREA"
}
set corners [regexp -all -inline {\-?\d+} $text]
set width [tcl::mathfunc::max {*}[lmap {x y} $corners { set x }]]
set height [tcl::mathfunc::max {*}[lmap {x y} $corners { set y }]]
set notch_x {}
set notch_y {}
foreach {x y} $corners {
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
set expected [lsort [list "0 0" "0 $height" "$notch_x $height" "$notch_x $notch_y" "$width $notch_y" "$width 0"]]
if {$notch_x eq "" || [lsort [lmap {x y} $corners { list $x $y }]] ne $expected} {
  error "the outline in $env(ABSTRACT_OUTLINE) is not a rectangle less its north-east quarter"
}

# parent technology
# the kit ships its OVERLAP layer commented out, and a parent enables it to see the block as an L
set file [open $platform/lef/asap7_tech_1x_201209.lef]
set tech [read $file]
close $file
set enabled [regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $tech \
  "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP" tech]
if {!$enabled} {
  error "the technology LEF has no commented OVERLAP layer to enable"
}
set file [open $out/parent_tech.lef w]
puts -nonewline $file $tech
close $file

read_lef $out/parent_tech.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
if {[[[ord::get_db] getTech] getDbUnitsPerMicron] != $dbu} {
  error "the technology's database units differ from the DEF's $dbu"
}
set master [[ord::get_db] findMaster maglic_cce]
if {$master eq "NULL"} {
  error "$abstract holds no maglic_cce"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  result abstract_size 0 "SIZE [microns [$master getWidth]] x [microns [$master getHeight]] against the outline's\
    [microns $width] x [microns $height]"
} else {
  result abstract_size 1 "SIZE [microns $width] x [microns $height] um, notch from ([microns $notch_x],\
    [microns $notch_y])"
}

# pin rules by name: edge, layers
set rules {
  link_tx_*  notch_south {M5 M7}
  link_rx_*  notch_west  {M4 M6}
  host_*     west        {M4 M6}
  core_*     west        {M4 M6}
  desc_*     south       {M5 M7}
  ring_*     south       {M5 M7}
  scan_*     south       {M5 M7}
}

# distance from a shape to an edge, empty where the shape does not lie along it
proc edge_gap {edge box} {
  lassign $box x1 y1 x2 y2
  switch $edge {
    west        { expr {$y1 >= 0 && $y2 <= $::height ? $x1 : ""} }
    south       { expr {$x1 >= 0 && $x2 <= $::width ? $y1 : ""} }
    notch_west  { expr {$y1 >= $::notch_y && $y2 <= $::height ? $::notch_x - $x2 : ""} }
    notch_south { expr {$x1 >= $::notch_x && $x2 <= $::width ? $::notch_y - $y2 : ""} }
  }
}

# the window a pin needs where it ends short of its edge
# it runs from the pin's end to the edge, as wide as the pin plus the layer's spacing to an obstruction on each
# side. The router takes an obstruction for wide metal, so that spacing is the wide one of the layer's table. A
# window trimmed around metal of the block passes while it keeps the layer's minimum spacing beside the pin.
proc pin_window {edge layer box {clearance wide}} {
  lassign $box x1 y1 x2 y2
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  if {$clearance eq "wide"} {
    set clearance [$tech_layer getSpacing [expr {max($::width, $::height)}]]
  } else {
    set clearance [$tech_layer getSpacing]
  }
  switch $edge {
    west        { list 0 [expr {$y1 - $clearance}] $x1 [expr {$y2 + $clearance}] }
    south       { list [expr {$x1 - $clearance}] 0 [expr {$x2 + $clearance}] $y1 }
    notch_west  { list $x2 [expr {$y1 - $clearance}] $::notch_x [expr {$y2 + $clearance}] }
    notch_south { list [expr {$x1 - $clearance}] $y2 [expr {$x2 + $clearance}] $::notch_y }
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins
set groups {}
set windows {}
set supply {}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [list [$mterm getSigType] $shapes]
    continue
  }
  lappend signal_pins $name
  dict set pin_shapes $name $shapes
  set rule {}
  foreach {pattern edge layers} $rules {
    if {[string match $pattern $name]} {
      set rule [list $pattern $edge $layers]
      break
    }
  }
  if {![llength $rule]} {
    dict lappend groups unruled $name
    continue
  }
  lassign $rule pattern edge layers
  set least ""
  set open 0
  set trimmed 0
  set bad_layer 0
  foreach shape $shapes {
    lassign $shape layer
    if {$layer ni $layers} {
      set bad_layer 1
    }
    set gap [edge_gap $edge [lrange $shape 1 4]]
    if {$gap eq "" || $gap < 0 || $gap >= $dbu || ($least ne "" && $gap >= $least)} continue
    set least $gap
    set open [expr {$gap == 0}]
    set trimmed 0
    if {$gap > 0} {
      set window [pin_window $edge $layer [lrange $shape 1 4]]
      set path [pin_window $edge $layer [lrange $shape 1 4] minimum]
      dict lappend windows $layer $window
      set open 1
      foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        if {[overlaps $box $path]} {
          set open 0
          break
        }
        if {[overlaps $box $window]} {
          set trimmed 1
        }
      }
    }
  }
  dict lappend groups $pattern [list $name $least $bad_layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] \
    $shapes $open [expr {$open && $trimmed}]]
}

if {[dict exists $groups unruled]} {
  result abstract_pin_side 0 "no edge rule for [join [lrange [dict get $groups unruled] 0 4] {, }]"
}
foreach {pattern edge layers} $rules {
  if {![dict exists $groups $pattern]} continue
  set pins [dict get $groups $pattern]
  set away [lmap pin $pins { expr {[lindex $pin 1] eq "" ? [lindex $pin 0] : [continue]} }]
  set wrong_layer [lmap pin $pins { expr {[lindex $pin 2] ? [lindex $pin 0] : [continue]} }]
  set recessed [lmap pin $pins { expr {[lindex $pin 1] ne "" && [lindex $pin 1] > 0 ? [lindex $pin 1] : [continue]} }]
  set used [lsort -unique [concat {*}[lmap pin $pins { lindex $pin 3 }]]]
  set text "$pattern [llength $pins] pins on $edge, layers $used"
  if {[llength $away]} {
    append text ", off the edge: [join [lrange $away 0 2] {, }]"
  }
  if {[llength $wrong_layer]} {
    append text ", not on $layers: [join [lrange $wrong_layer 0 2] {, }]"
  }
  result abstract_pin_side [expr {![llength $away] && ![llength $wrong_layer]}] $text
  set closed [lmap pin $pins { expr {[lindex $pin 1] ne "" && ![lindex $pin 5] ? [lindex $pin 0] : [continue]} }]
  if {![llength $recessed]} {
    result abstract_pin_reach 1 "$pattern every pin ends on $edge"
    continue
  }
  set least [microns [tcl::mathfunc::min {*}$recessed]]
  set most [microns [tcl::mathfunc::max {*}$recessed]]
  set text "$pattern [llength $recessed] of [llength $pins] pins end\
    [expr {$least eq $most ? $least : "$least to $most"}] um short of $edge"
  set trimmed [lmap pin $pins { expr {[lindex $pin 6] ? [lindex $pin 0] : [continue]} }]
  set note ""
  if {[llength $trimmed]} {
    set note ", [llength $trimmed] of them trimmed to the minimum spacing around block metal\
      ([join [lrange $trimmed 0 4] {, }][expr {[llength $trimmed] > 5 ? ", ..." : ""}])"
  }
  if {[llength $closed]} {
    result abstract_pin_reach 0 "$text, [llength $closed] of them with no open window to it:\
      [join [lrange $closed 0 4] {, }][expr {[llength $closed] > 5 ? ", ..." : ""}]$note"
  } else {
    result abstract_pin_reach 1 "$text, each with an open window to it$note"
  }
}

# pins against release 1.1's table
# each pin keeps its edge, layer, order and place along the edge. Across the edge it may move or grow only
# outward, between its old inner end and the edge itself, so that a pin that ended short of a notch edge may
# now reach it. Pins that the abstract lacks are left to the pin list check.
if {[info exists env(ABSTRACT_PINS)] && $env(ABSTRACT_PINS) ne ""} {
  set file [open $env(ABSTRACT_PINS)]
  set table {}
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match "pin\t*" $line] || $line eq ""} continue
    lassign [split $line \t] name edge order layer x1 y1 x2 y2
    dict set table $name [list $edge $order $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {
      expr {round($value * $dbu)}
    }]]
  }
  close $file

  set placed {}
  set faults {}
  dict for {name shapes} $pin_shapes {
    if {![dict exists $table $name]} {
      lappend faults "$name is not in the table"
      continue
    }
    if {[llength $shapes] != 1} {
      lappend faults "$name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    lassign [dict get $table $name] old_edge old_order old_layer ox1 oy1 ox2 oy2
    set gap [edge_gap $old_edge [list $x1 $y1 $x2 $y2]]
    if {$gap eq "" || $layer ne $old_layer} {
      lappend faults "$name on $layer, off its $old_edge edge or its layer $old_layer"
      continue
    }
    switch $old_edge {
      west        { set ok [expr {$y1 == $oy1 && $y2 == $oy2 && $x1 >= 0 && $x2 <= $ox2}] }
      south       { set ok [expr {$x1 == $ox1 && $x2 == $ox2 && $y1 >= 0 && $y2 <= $oy2}] }
      notch_west  { set ok [expr {$y1 == $oy1 && $y2 == $oy2 && $x1 >= $ox1 && $x2 <= $notch_x}] }
      notch_south { set ok [expr {$x1 == $ox1 && $x2 == $ox2 && $y1 >= $oy1 && $y2 <= $notch_y}] }
    }
    if {!$ok} {
      lappend faults "$name at [microns $x1] [microns $y1] [microns $x2] [microns $y2], against\
        [microns $ox1] [microns $oy1] [microns $ox2] [microns $oy2]"
      continue
    }
    set along [expr {$old_edge in {west notch_west} ? $y1 + $y2 : $x1 + $x2}]
    dict lappend placed $old_edge [list $along $old_order $name]
  }

  # order along each edge
  set moved 0
  set farthest 0
  dict for {edge pins} $placed {
    set last -1
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin along order name
      if {$order <= $last} {
        lappend faults "$name out of order on $edge"
      }
      set last $order
      lassign [lindex [dict get $pin_shapes $name] 0] layer x1 y1 x2 y2
      lassign [lrange [dict get $table $name] 3 end] ox1 oy1 ox2 oy2
      if {$x1 != $ox1 || $y1 != $oy1 || $x2 != $ox2 || $y2 != $oy2} {
        incr moved
        set farthest [expr {max($farthest, abs($x1 - $ox1), abs($y1 - $oy1), abs($x2 - $ox2), abs($y2 - $oy2))}]
      }
    }
  }
  set text "[dict size $pin_shapes] pins against the [dict size $table] of $env(ABSTRACT_PINS)"
  if {$moved} {
    append text ", $moved of them moved or grown toward their edge by up to [microns $farthest] um"
  }
  if {[llength $faults]} {
    append text ", [llength $faults] differ: [join [lrange $faults 0 4] {, }][expr {[llength $faults] > 5 ? ", ..." : ""}]"
  } else {
    append text ", on the table's edges and layers, in its order and at its places along the edges"
  }
  result abstract_pin_table [expr {![llength $faults]}] $text
}

# supply pins on M8 and M9 over the L
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    result abstract_supply 0 "no supply pin $name"
    continue
  }
  lassign [dict get $supply $name] type shapes
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  set passed [expr {$type eq $use && $layers eq {M8 M9}}]
  result abstract_supply $passed "$name [string tolower $type], [llength $shapes] shapes on [join $layers {, }]"
}

# pin list against the routed netlist
if {[info exists env(ABSTRACT_NETLIST)] && $env(ABSTRACT_NETLIST) ne ""} {
  set file [open $env(ABSTRACT_NETLIST)]
  set ports {}
  while {[gets $file line] >= 0} {
    set declaration {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;}
    if {[regexp $declaration $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  set missing [lmap port $ports { expr {$port in $signal_pins ? [continue] : $port} }]
  set extra [lmap pin $signal_pins { expr {$pin in $ports ? [continue] : $pin} }]
  set text "[llength $signal_pins] signal pins against [llength $ports] netlist ports"
  if {[llength $missing]} {
    append text ", missing [join [lrange $missing 0 4] {, }]"
  }
  if {[llength $extra]} {
    append text ", extra [join [lrange $extra 0 4] {, }]"
  }
  result abstract_pin_list [expr {[llength $ports] && ![llength $missing] && ![llength $extra]}] $text
}

# parent
# the block stands at a multiple of every track pitch and of the row, with the PCS stand-in on the notch and a stub
# across the gap from one pin of each outer edge. The PCS reaches one pin of each layer on each notch edge, so
# that every layer's windows are tried, and a pin with a trimmed window is taken first. The PCS's own pins stand
# 0.5 um back from its edges, so that every net needs a wire, and its obstructions leave them free.
set offset [expr {round(17.28 * $dbu)}]
set margin [expr {round(8.64 * $dbu)}]
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
set gap [expr {round(0.5 * $dbu)}]
set keep [expr {round(1.0 * $dbu)}]
set stubs {}
set reached {}
foreach {pattern edge layers} $rules {
  if {![dict exists $groups $pattern]} continue
  foreach pin [lsort -index 6 -integer -decreasing [lsort -index 0 [dict get $groups $pattern]]] {
    set shape [lindex $pin 4 0]
    set key [expr {[string match notch_* $edge] ? "$edge [lindex $shape 0]" : $edge}]
    if {$key in $reached} continue
    lappend reached $key
    lappend stubs [list [lindex $pin 0] $edge $shape]
  }
}

proc lef_rect {box} {
  join [lmap value $box { microns $value }] " "
}

set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
set pcs_pins ""
set components {}
set nets {}
set index 0
foreach stub $stubs {
  lassign $stub block_pin edge shape
  lassign $shape layer x1 y1 x2 y2
  incr index
  set net "n_$index"
  switch $edge {
    west - south {
      set size [expr {round(4.32 * $dbu)}]
      if {$edge eq "west"} {
        set pin_box [list [expr {$size - round(0.4 * $dbu)}] [expr {$size / 2}] $size [expr {$size / 2 + $y2 - $y1}]]
        set location [list [expr {$offset - $margin - $size}] [expr {$offset + $y1 - $size / 2}]]
      } else {
        set pin_box [list [expr {$size / 2}] [expr {$size - round(0.4 * $dbu)}] [expr {$size / 2 + $x2 - $x1}] $size]
        set location [list [expr {$offset + $x1 - $size / 2}] [expr {$offset - $margin - $size}]]
      }
      append lef "MACRO stub_$index\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [microns $size] BY [microns $size] ;\n"
      append lef "  PIN p\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;\n"
      append lef "        RECT [lef_rect $pin_box] ;\n    END\n  END p\nEND stub_$index\n"
      lappend components "- u_stub_$index stub_$index + FIXED ( [join $location { }] ) N ;"
      lappend nets "- $net ( u_stub_$index p ) ( u_cce $block_pin ) + USE SIGNAL ;"
    }
    notch_west {
      set pin_box [list $gap [expr {$y1 - $notch_y}] [expr {$gap + round(0.4 * $dbu)}] [expr {$y2 - $notch_y}]]
      append pcs_pins "  PIN p$index\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;\n"
      append pcs_pins "        RECT [lef_rect $pin_box] ;\n    END\n  END p$index\n"
      lappend nets "- $net ( u_pcs p$index ) ( u_cce $block_pin ) + USE SIGNAL ;"
    }
    notch_south {
      set pin_box [list [expr {$x1 - $notch_x}] $gap [expr {$x2 - $notch_x}] [expr {$gap + round(0.4 * $dbu)}]]
      append pcs_pins "  PIN p$index\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;\n"
      append pcs_pins "        RECT [lef_rect $pin_box] ;\n    END\n  END p$index\n"
      lappend nets "- $net ( u_pcs p$index ) ( u_cce $block_pin ) + USE SIGNAL ;"
    }
  }
}
append lef "MACRO mirror_pcs\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
append lef "  SIZE [microns $notch_width] BY [microns $notch_height] ;\n"
append lef $pcs_pins "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  append lef "    LAYER $layer ;\n      RECT [lef_rect [list $keep $keep $notch_width $notch_height]] ;\n"
}
append lef "  END\nEND mirror_pcs\nEND LIBRARY\n"
set file [open $out/parent_cells.lef w]
puts -nonewline $file $lef
close $file

set die_x [expr {$width + 2 * $offset}]
set die_y [expr {$height + 2 * $offset}]
set def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN parent ;\nUNITS DISTANCE MICRONS $dbu ;\n"
append def "DIEAREA ( 0 0 ) ( $die_x $die_y ) ;\n"
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
for {set row 0} {($row + 1) * $row_height <= $die_y} {incr row} {
  append def "ROW ROW_$row asap7sc7p5t 0 [expr {$row * $row_height}] [expr {$row % 2 ? "FS" : "N"}]\
    DO [expr {$die_x / $site_width}] BY 1 STEP $site_width 0 ;\n"
}
lappend components "- u_cce maglic_cce + FIXED ( $offset $offset ) N ;"
lappend components "- u_pcs mirror_pcs + FIXED ( [expr {$offset + $notch_x}] [expr {$offset + $notch_y}] ) N ;"
append def "COMPONENTS [llength $components] ;\n    [join $components "\n    "]\nEND COMPONENTS\n"
append def "NETS [llength $nets] ;\n    [join $nets "\n    "]\nEND NETS\nEND DESIGN\n"
set file [open $out/parent.def w]
puts -nonewline $file $def
close $file

read_lef $out/parent_cells.lef
read_def $out/parent.def
set block [ord::get_db_block]
set cce [$block findInst u_cce]

# nothing of the block in the notch
# every obstruction and pin shape of the block, OVERLAP included, is taken into the parent and met with the notch
set notch [odb::new_Rect [expr {$offset + $notch_x}] [expr {$offset + $notch_y}] [expr {$offset + $width}] \
  [expr {$offset + $height}]]
set transform [$cce getTransform]
set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list OBS [[$box getTechLayer] getName] [$box getBox]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box getBox]]
    }
  }
}
set inside {}
foreach shape $shapes {
  lassign $shape owner layer rect
  $transform apply $rect
  if {[$rect overlaps $notch] && [[$rect intersect $notch] area] > 0} {
    lappend inside "$owner on $layer"
  }
}
set text "[llength $shapes] block shapes in the parent, [llength $inside] of them in the notch"
if {[llength $inside]} {
  append text ": [join [lrange [lsort -unique $inside] 0 5] {, }]"
}
result abstract_notch [expr {![llength $inside]}] $text

# the signal layers are closed over the L but for the pin windows
# the union of each layer's obstructions is counted on a grid of their own edges and those of the windows
set uncovered {}
set windowed {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [lmap shape $shapes {
    expr {[lindex $shape 0] eq "OBS" && [lindex $shape 1] eq $layer ? [lindex $shape 2] : [continue]}
  }]
  set allowed [lmap window [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}] {
    lmap value $window { expr {$value + $offset} }
  }]
  set xs [concat $offset [expr {$offset + $notch_x}] [expr {$offset + $width}]]
  set ys [concat $offset [expr {$offset + $notch_y}] [expr {$offset + $height}]]
  foreach rect $rects {
    lappend xs [$rect xMin] [$rect xMax]
    lappend ys [$rect yMin] [$rect yMax]
  }
  foreach window $allowed {
    lassign $window x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  set open_window 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      if {$x < $offset || $x > $offset + $width || $y < $offset || $y > $offset + $height} continue
      if {$x > $offset + $notch_x && $y > $offset + $notch_y} continue
      set covered 0
      foreach rect $rects {
        if {$x > [$rect xMin] && $x < [$rect xMax] && $y > [$rect yMin] && $y < [$rect yMax]} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      set area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
      set in_window 0
      foreach window $allowed {
        lassign $window wx1 wy1 wx2 wy2
        if {$x > $wx1 && $x < $wx2 && $y > $wy1 && $y < $wy2} {
          set in_window 1
          break
        }
      }
      if {$in_window} {
        set open_window [expr {$open_window + $area}]
      } else {
        set open [expr {$open + $area}]
      }
    }
  }
  if {$open > 0} {
    lappend uncovered [format "%s %.3f um2" $layer $open]
  }
  if {$open_window > 0} {
    lappend windowed [format "%s %.2f um2" $layer $open_window]
  }
}
set window_count [llength [concat {*}[dict values $windows]]]
if {[llength $uncovered]} {
  result abstract_cover 0 "open over the L outside the $window_count pin windows: [join $uncovered {, }]"
} elseif {[llength $windowed]} {
  result abstract_cover 1 "M1 to M7 obstructed over the L but for $window_count pin windows\
    ([join $windowed {, }])"
} else {
  result abstract_cover 1 "M1 to M7 obstructed over the whole L"
}

# the parent's placement check sees the PCS in the notch
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  result abstract_placement 0 "the placement check fails: $message"
} else {
  result abstract_placement 1 "the placement check passes with the PCS stand-in on the notch"
}

# a parent routes to one pin of each edge, and of each layer at the notch
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/route_drc.rpt
set file [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set unrouted [lmap stub $stubs { lindex $stub 0 }]
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach term [$net getITerms] {
      if {[[$term getInst] getName] eq "u_cce"} {
        lappend routed [[$term getMTerm] getName]
      }
    }
  }
}
set unrouted [lmap pin $unrouted { expr {$pin in $routed ? [continue] : $pin} }]
set text "[llength $stubs] pins routed from the parent ([join [lmap stub $stubs { lindex $stub 0 }] {, }]),\
  $violations router violations"
if {[llength $unrouted]} {
  append text ", unrouted: [join $unrouted {, }]"
}
result abstract_route [expr {!$violations && ![llength $unrouted] && [llength $stubs]}] $text

# verdict
set pending {}
if {[info exists env(ABSTRACT_PENDING)] && [file exists $env(ABSTRACT_PENDING)]} {
  set file [open $env(ABSTRACT_PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
set report [open $out/abstract_check.rpt w]
puts $report "abstract $abstract, outline from $env(ABSTRACT_OUTLINE)"
set counts {PASS 0 PENDING 0 FAIL 0}
set failing {}
foreach entry $results {
  lassign $entry key ok text
  if {$ok} {
    set state PASS
  } elseif {$key in $pending} {
    set state PENDING
    lappend failing $key
  } else {
    set state FAIL
  }
  dict incr counts $state
  puts $report "$state $key: [regsub -all {\s+} $text { }]"
}
foreach key [lsort -unique $pending] {
  if {[string match abstract_* $key] && $key ni $failing} {
    puts $report "note: the pending row $key has nothing failing under it and can go"
  }
}
puts $report "abstract check: [dict get $counts PASS] passed, [dict get $counts PENDING] pending,\
  [dict get $counts FAIL] failed"
set failed [dict get $counts FAIL]
close $report
set file [open $out/abstract_check.rpt]
puts [read $file]
close $file
if {$failed} {
  exit 1
}
