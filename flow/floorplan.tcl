source [file dirname [info script]]/open.tcl

read_verilog $env(NETLIST)
link_design maglic_cce
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the core is the bounding rectangle less its north-east quarter. Its height holds four bank slices of one data
# macro each, and its width came from 63% starting utilization over the three quarters that remain, for the netlist
# of the RTL freeze. The outline is frozen at that width. A smaller netlist is placed in it as it is, at a lower
# utilization, and the floorplan stops only for a netlist whose own width at 63%, rounded up to the 0.864 um step
# of the outline, is over the frozen width. Macros sit on a 2.16 um step in y, common to the 0.27 um rows and the
# 0.048 um M4 tracks of their pins.
set utilization 0.63
set halo 2.0
set margin 2.16
set row_step 2.16
set column_step 0.432
set slice [snap [expr {84.0 + 2 * $halo}] $row_step]
set height [expr {4 * $slice}]
set width 279.072
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [snap [expr {$core_area * 4.0 / 3.0 / $height}] [expr {2 * $column_step}]]
if {$derived_width - $width > $column_step} {
  error [format "the netlist needs a core %.3f um wide at %.0f%% utilization, more than the frozen %.3f um" \
    $derived_width [expr {100 * $utilization}] $width]
}
puts [format "outline: frozen width %.3f um, the netlist's own width at %.0f%% utilization %.3f um" \
  $width [expr {100 * $utilization}] $derived_width]
puts [format "utilization: the netlist fills %.1f%% of the frozen core, taps aside, against %.0f%% at the start" \
  [expr {100.0 * ($cell_area + $macro_area) / (0.75 * $width * $height)}] [expr {100 * $utilization}]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set notch_x [expr {$margin + $half_width}]
set notch_y [expr {$margin + $half_height}]
set die_x1 [expr {$x1 + $margin}]
set die_y1 [expr {$y1 + $margin}]
set die_notch_x [expr {$notch_x + $margin}]
set die_notch_y [expr {$notch_y + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 0 $die_x1 $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_y1 0 $die_y1] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: rectangle %.2f x %.2f um, notch %.2f x %.2f um, core %.0f um2, cells %.0f um2, macros %.0f um2" \
  $width $height $half_width $half_height [expr {0.75 * $width * $height}] $cell_area $macro_area]

# notch
# rows, cells and the grid stay out of the notch, and its routing obstruction is drawn once the link pins stand
set tech [ord::get_db_tech]
odb::dbBlockage_create $block [expr {round($die_notch_x * $dbu)}] [expr {round($die_notch_y * $dbu)}] \
  [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]

# macros by role
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# bank slices
# the two data macros face the bank channel from either side. The check and state macros stand back to back with
# the second one and face the east channel, where the narrower state macro leaves a pocket of channel in front of
# its pins for the state loop. A row step between the two keeps the state macro's lowest pins clear of the check
# macro's blockage. With two banks each bank takes two slices.
set data_width 33.25
set stack_width 16.72
# west half columns
set free [expr {$half_width - 2 * $data_width - $stack_width - 4 * $halo}]
if {$free < 30.0} {
  error "the west half leaves $free um for the host strip and the bank channels"
}
set host_strip [expr {0.2 * $free}]
set bank_channel [expr {0.4 * $free}]
set data0_x [snap [expr {$x0 + $host_strip + $halo}] $column_step]
set data1_x [snap [expr {$data0_x + $data_width + 2 * $halo + $bank_channel}] $column_step]
set stack_x [expr {$data1_x + $data_width}]

proc bank_of {name} {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    error "no bank index in $name"
  }
  return $bank
}

set slots {}
set banks [lsort -integer -unique [lmap name [find_macros fakeram7_256x256 *g_bank*] { bank_of $name }]]
foreach bank $banks {
  foreach master {fakeram7_256x256 fakeram_256x64 fakeram7_256x34} {
    set found($master) [lmap name [find_macros $master *g_bank*] {
      if {[bank_of $name] != $bank} continue
      set name
    }]
  }
  foreach {first second} $found(fakeram7_256x256) check_name $found(fakeram_256x64) state_name $found(fakeram7_256x34) {
    lappend slots [list $first $second $check_name $state_name]
  }
}
if {[llength $slots] != 4} {
  error "expected four bank slices of data, check and state macros, found [llength $slots]"
}
set slice_index 0
foreach slot $slots {
  lassign $slot first second check_name state_name
  set y [expr {$y0 + $slice_index * $slice + $row_step}]
  put_macro $first $data0_x $y MY
  put_macro $second $data1_x $y R0
  put_macro $check_name $stack_x $y MY
  put_macro $state_name $stack_x [expr {$y + 42.0 + $row_step}] MY
  incr slice_index
}

# log
# two pairs of columns face their channels, with the headers over the western pair and the last column flush
# with the core's east edge, since a row piece narrower than 14 um there would get no tap.
set log_width 16.72
set log_channel 12.0
set log_data [find_macros fakeram_256x128 *u_log*]
set log_header [find_macros fakeram_256x64 *u_log*]
if {[llength $log_data] != 4 || [llength $log_header] != 2} {
  error "expected four log data and two log header macros"
}
set column4_x [expr {floor(($x1 - $log_width) / $column_step) * $column_step}]
set column3_x [snap [expr {$column4_x - 2 * $halo - $log_channel - $log_width}] $column_step]
set column2_x [expr {$column3_x - $log_width}]
set column1_x [snap [expr {$column2_x - 2 * $halo - $log_channel - $log_width}] $column_step]
set log_y [snap [expr {$y0 + $halo}] $row_step]
put_macro [lindex $log_data 0] $column1_x $log_y MY
put_macro [lindex $log_header 0] $column1_x [expr {$log_y + 84.0 + 2 * $row_step}] MY
put_macro [lindex $log_data 1] $column2_x $log_y R0
put_macro [lindex $log_header 1] $column2_x [expr {$log_y + 84.0 + 2 * $row_step}] R0
put_macro [lindex $log_data 2] $column3_x $log_y MY
put_macro [lindex $log_data 3] $column4_x $log_y R0

# dirty and release queues
# a regfile's signal pins are 24 nm squares 24 nm from its M4 supply stripes. On the west edge of an unmirrored
# regfile they would centre on M5 tracks, where the router drops a via into each pin whose enclosure touches the
# stripe. That regfile stands 32 nm east of the column step, so that its pins lie between tracks and are entered
# from the side, as those of the mirrored regfile are.
set queue_width 8.36
set queue_channel 8.0
set queue_x [snap [expr {$notch_x + $halo}] $column_step]
set queue_x2 [expr {[snap [expr {$queue_x + $queue_width + 2 * $halo + $queue_channel}] $column_step] + 0.032}]
set queue_y $log_y
set queue_east [expr {$queue_x2 + $queue_width}]
if {$queue_east + $halo > $column1_x - $halo} {
  error "the queue regfiles reach $queue_east um, into the log columns at $column1_x um"
}
foreach pattern {*u_dirty_queue* *u_release_gate*} {
  set pair [find_macros fakeregfile_128x64 $pattern]
  if {[llength $pair] != 2} {
    error "expected two regfiles matching $pattern"
  }
  put_macro [lindex $pair 0] $queue_x $queue_y MY
  put_macro [lindex $pair 1] $queue_x2 $queue_y R0
  set queue_y [snap [expr {$queue_y + 33.6 + 2 * $halo}] $row_step]
}

# every macro placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins by edge
set pin_length 0.4
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc place_edge {ports edge from to layers} {
  set count [llength $ports]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set offset [dict get $::track_offset $layer]
    set pitch [dict get $::track_pitch $layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [dict get $::pin_width $layer]
    set inward [expr {$::pin_length / 2}]
    switch $edge {
      west        { set location [list $inward $along]; set size [list $::pin_length $width] }
      south       { set location [list $along $inward]; set size [list $width $::pin_length] }
      notch_south {
        set location [list $along [expr {$::die_notch_y - $inward}]]
        set size [list $width $::pin_length]
      }
      notch_west {
        set location [list [expr {$::die_notch_x - $inward}] $along]
        set size [list $::pin_length $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

# host port and core clock on the west edge
set request [port_names {host_req_*}]
set response [port_names {host_rsp_*}]
set west [concat $request [port_names {core_rst_n core_clk}] $response]
place_edge $west west $y0 $y1 {M4 M6}

# descriptors, ring and scan on the south edge
set scan [port_names {scan_clk scan_mode scan_en}]
foreach input [port_names {scan_in*}] output [port_names {scan_out*}] {
  lappend scan $input $output
}
place_edge $scan south [expr {$x0 + 0.10 * $width}] [expr {$x0 + 0.35 * $width}] {M5 M7}
place_edge [port_names {ring_*}] south [expr {$x0 + 0.35 * $width}] [expr {$x0 + 0.45 * $width}] {M5 M7}
place_edge [port_names {desc_*}] south [expr {$x0 + 0.45 * $width}] [expr {$x0 + 0.62 * $width}] {M5 M7}

# mirror link on the notch edges
# each link clock enters in the middle of the data bits that have loads, with its reset and valid beside it, so
# that the tree from the clock pin to the first registers stays short
proc link_ports {prefix} {
  set data [port_names ${prefix}_data*]
  set loaded {}
  foreach port $data {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]]} {
      lappend loaded $port
    }
  }
  set middle [lsearch -exact $data [lindex $loaded [expr {[llength $loaded] / 2}]]]
  concat [lrange $data 0 [expr {$middle - 1}]] [port_names [list ${prefix}_clk ${prefix}_rst_n ${prefix}_valid]] \
    [lrange $data $middle end]
}

place_edge [link_ports link_tx] notch_south [expr {$notch_x + 2.0}] [expr {$x1 - 2.0}] {M5 M7}
place_edge [link_ports link_rx] notch_west [expr {$notch_y + 2.0}] [expr {$y1 - 2.0}] {M4 M6}

# notch obstruction
# the floorplan command obstructs the notch itself, flush with its edges, and a link pin that ends on an edge
# touches that obstruction (a short and an end-of-line violation each). Its metal layers are drawn again here,
# flush with the edges like the sign-off's own reading of the outline, so that other wires keep a wide-metal
# spacing off the edges, but with a window at each link pin on the pin's layer, as deep as that spacing and that
# much wider than the pin on each side.
proc free_intervals {low high windows} {
  set pieces {}
  set start $low
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window from to
    if {$to <= $low || $from >= $high} continue
    if {$from > $start} {
      lappend pieces [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  return $pieces
}

foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] && [[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set edge_x [expr {round($die_notch_x * $dbu)}]
set edge_y [expr {round($die_notch_y * $dbu)}]
set right [expr {round($die_x1 * $dbu)}]
set top [expr {round($die_y1 * $dbu)}]
set windows 0
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $name]
  set gap [$layer getSpacing $right]
  set west {}
  set south {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMax] == $edge_x && [$box yMin] >= $edge_y} {
          lappend west [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
        } elseif {[$box yMax] == $edge_y && [$box xMin] >= $edge_x} {
          lappend south [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
        }
      }
    }
  }
  incr windows [expr {[llength $west] + [llength $south]}]
  odb::dbObstruction_create $block $layer [expr {$edge_x + $gap}] [expr {$edge_y + $gap}] $right $top
  foreach span [free_intervals [expr {$edge_y + $gap}] $top $west] {
    odb::dbObstruction_create $block $layer $edge_x [lindex $span 0] [expr {$edge_x + $gap}] [lindex $span 1]
  }
  foreach span [free_intervals [expr {$edge_x + $gap}] $right $south] {
    odb::dbObstruction_create $block $layer [lindex $span 0] $edge_y [lindex $span 1] [expr {$edge_y + $gap}]
  }

  # the corner square keeps what the windows of both edges leave of it
  foreach across [free_intervals $edge_x [expr {$edge_x + $gap}] $south] {
    foreach along [free_intervals $edge_y [expr {$edge_y + $gap}] $west] {
      odb::dbObstruction_create $block $layer [lindex $across 0] [lindex $along 0] [lindex $across 1] [lindex $along 1]
    }
  }
}
puts "notch: obstructed on M1 to M9 from its edges, with $windows pin windows"

# every port placed
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# utilization over the L-shaped core
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "utilization: %.1f%% of the L-shaped core, taps included" [expr {100.0 * $placed_area / (0.75 * $width * $height)}]]

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
