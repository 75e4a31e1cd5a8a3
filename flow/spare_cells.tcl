source [file dirname [info script]]/open.tcl
read_db $build/floorplan/scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# island contents
# one scan flop of the design's own kind and the gates of a one-term fix. The gates are LVT, faster than the
# design's RVT, since a metal-only fix cannot change a threshold, and the flop is the design's RVT scan cell.
# Each line is a cell, the ties of its inputs and the row of the island that it takes.
set island_cells {
  flop  SDFHx1_ASAP7_75t_R  {D low}             0
  tiehi TIEHIx1_ASAP7_75t_L {}                  0
  tielo TIELOx1_ASAP7_75t_L {}                  0
  nand0 NAND2x1_ASAP7_75t_L {A high B high}     1
  nand1 NAND2x1_ASAP7_75t_L {A high B high}     1
  nor0  NOR2x1_ASAP7_75t_L  {A low B low}       1
  nor1  NOR2x1_ASAP7_75t_L  {A low B low}       1
  aoi   AOI21x1_ASAP7_75t_L {A1 low A2 low B low} 1
  oai   OAI21x1_ASAP7_75t_L {A1 low A2 low B low} 1
  xor   XOR2x1_ASAP7_75t_L  {A low B low}       1
  inv0  INVx2_ASAP7_75t_L   {A high}            0
  inv1  INVx2_ASAP7_75t_L   {A high}            0
  buf   BUFx3_ASAP7_75t_L   {A low}             0
}
set row_width {0 0}
foreach {name master ties row} $island_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master for the spare $name"
  }
  lset row_width $row [expr {[lindex $row_width $row] + [$cell getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_width]

# free row pieces
# rows already stop at the macro keep-outs, so only taps and earlier islands take room in them
set rows {}
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend rows $y [list $x [$box xMax] [$row getOrient]]
  set site [[$row getSite] getWidth]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# sample points along every fourth row, 2 um apart, for the distance to the nearest island
set points {}
set index 0
foreach y [lsort -integer [dict keys $rows]] {
  if {[incr index] % 4} continue
  foreach piece [dict get $rows $y] {
    lassign $piece x1 x2
    for {set x [expr {$x1 + $dbu}]} {$x < $x2} {incr x [expr {2 * $dbu}]} {
      lappend points [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

# unit areas
# a bank's arbiter and state-slot logic lies in the channel that its check and state macros face, east of them up
# to the middle of the core, the release gate beside its queue regfiles and the host port along the west edge, so
# those areas get islands at a smaller distance
set core [$block getCoreArea]
proc macro_boxes {pattern master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  if {![llength $boxes]} {
    error "no $master matches $pattern"
  }
  return $boxes
}
proc bounds {boxes} {
  list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}
set stacks {}
foreach master {fakeram_256x64 fakeram7_256x34} {
  foreach box [macro_boxes {^g_bank\\?\[[0-9]+\\?\]\.u_bank\.} $master] {
    regexp {^g_bank\\?\[([0-9]+)} [lindex $box 4] -> bank
    dict lappend stacks $bank $box
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set areas {}
dict for {bank boxes} $stacks {
  lassign [bounds $boxes] x1 y1 x2 y2
  lappend areas "u_bank $bank" [list $x2 $y1 $middle $y2]
}
set reach [expr {round(15.0 * $dbu)}]
lassign [bounds [macro_boxes {^u_release_gate\.} fakeregfile_128x64]] x1 y1 x2 y2
lappend areas u_release_gate [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
lassign [bounds [macro_boxes {\.u_data0\.} fakeram7_256x256]] x1
lappend areas u_host_port [list [$core xMin] [$core yMin] $x1 [$core yMax]]
foreach {unit box} $areas {
  puts [format "spares: %s area %s um" $unit [join [lmap value $box { format %.1f [expr {$value / double($dbu)}] }] " "]]
}

# distance rule
# an island stands at every node of a 36 um grid that has a row within half a pitch, and more are added at the
# point farthest from any island until every point lies within 27 um of one, 18 um in the unit areas. The
# check allows 30 um, which leaves 3 um for the cells' spread within an island.
set pitch [expr {round(36.0 * $dbu)}]
set general [expr {27.0 * $dbu}]
set near [expr {18.0 * $dbu}]
set limits {}
foreach point $points {
  lassign $point x y
  set limit $general
  foreach {unit box} $areas {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set limit $near
    }
  }
  lappend limits $limit
}

proc nearest_point {x y} {
  set best {}
  foreach point $::points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

set centres {}
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {$x > $middle && $y > $notch_y} continue
    lassign [nearest_point $x $y] distance px py
    if {$distance <= $pitch / 2} {
      lappend centres [list $px $py]
    }
  }
}
set seeded [llength $centres]

set distances [lmap point $points { expr {1e12} }]
proc cover {centre} {
  lassign $centre cx cy
  set updated {}
  foreach point $::points distance $::distances {
    lassign $point x y
    lappend updated [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
  }
  set ::distances $updated
}
foreach centre $centres {
  cover $centre
}
while 1 {
  set worst ""
  foreach point $points distance $distances limit $limits {
    set excess [expr {$distance - $limit}]
    if {$excess > 0 && ($worst eq "" || $excess > [lindex $worst 0])} {
      set worst [list $excess $point]
    }
  }
  if {$worst eq ""} break
  lappend centres [lindex $worst 1]
  cover [lindex $worst 1]
}

# island places
# two rows, the flop, ties, inverters and buffer in the lower and the other gates in the upper, as near to the
# centre as free sites allow
proc free_in {y x1 x2} {
  global rows taken
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $rows $y] {
    lassign $piece low high
    if {$x1 >= $low && $x2 <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x1 < $high && $low < $x2} {
        return 0
      }
    }
  }
  return 1
}

proc island_place {cx cy} {
  global row_height site island_width
  set y0 [expr {$cy - $row_height / 2}]
  set x0 [expr {$cx - $island_width / 2}]
  set best {}
  for {set step 0} {$step <= 40} {incr step} {
    foreach y [list [expr {$y0 - $step * $row_height}] [expr {$y0 + $step * $row_height}]] {
      for {set shift 0} {$shift <= 400} {incr shift} {
        if {$best ne "" && $shift * $site + abs($y - $y0) >= [lindex $best 0]} break
        foreach x [list [expr {$x0 - $shift * $site}] [expr {$x0 + $shift * $site}]] {
          set x [expr {$x - $x % $site}]
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best ne "" && $distance >= [lindex $best 0]} continue
          if {[free_in $y $x [expr {$x + $island_width}]] &&
              [free_in [expr {$y + $row_height}] $x [expr {$x + $island_width}]]} {
            set best [list $distance $x $y]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < $step * $row_height} break
  }
  if {$best eq ""} {
    error "no free place for a spare island near [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}] um"
  }
  lrange $best 1 2
}

# cells
set clock [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set scan_enable [$block findNet scan_en]
set island 0
set cells 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  set prefix [format spare_%03d $island]
  lassign [island_place {*}$centre] x y
  foreach row {0 1} {
    set row_x($row) $x
    dict lappend taken [expr {$y + $row * $row_height}] [list $x [expr {$x + $island_width}]]
  }
  foreach {name master ties row} $island_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    set row_y [expr {$y + $row * $row_height}]
    $inst setOrient [lindex [lindex [dict get $rows $row_y] 0] 2]
    $inst setLocation $row_x($row) $row_y
    $inst setPlacementStatus FIRM
    set row_x($row) [expr {$row_x($row) + [[$inst getMaster] getWidth]}]
    set spare($name) $inst
    incr cells
  }
  # repair would give each tied input a tie cell of its own, and resize or remove gates without a load, so the
  # ties and gates are held as placed, the flop alone staying free for the chain's hold repair
  foreach {level cell pin} {high tiehi H low tielo L} {
    set tie($level) [odb::dbNet_create $block ${prefix}_tie$level]
    [$spare($cell) findITerm $pin] connect $tie($level)
  }
  foreach {name master ties row} $island_cells {
    foreach {pin level} $ties {
      [$spare($name) findITerm $pin] connect $tie($level)
    }
    if {$name ne "flop"} {
      $spare($name) setDoNotTouch 1
    }
  }
  foreach level {high low} {
    $tie($level) setDoNotTouch 1
  }

  # the flop joins the core clock and the scan enable here, and a chain at stitching
  [$spare(flop) findITerm CLK] connect $clock
  [$spare(flop) findITerm SE] connect $scan_enable
  [$spare(flop) findITerm QN] connect [odb::dbNet_create $block ${prefix}_q]
  incr island
}
connect_supplies

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set farthest [expr {[tcl::mathfunc::max {*}$distances] / $dbu}]
puts [format "spares: %d islands (%d on the grid), %d cells, %.1f um2, farthest sampled point %.1f um" \
  $island $seeded $cells $area $farthest]

write_db $build/floorplan/spares.odb
write_def $build/floorplan/spares.def
