source [file dirname [info script]]/open.tcl
read_db $build/floorplan/floorplan.odb

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wires check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# regfile grid
# a regfile is only 8.36 um wide, so the core grid's M5 straps at 5.4 um cross it once or twice a net, and its
# 2 mW went up through one strap and a few M5 to M6 vias, the highest static drop of the block. Its own M5 straps
# at 1.44 um give each net five or six straps over the regfile, and its own M6 straps at 2.7 um take them to the
# core grid's M7. The grid keeps no halo, so that the core grid still reaches the rails beside the regfile.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.08

# macro grid
# the core grid's M5 straps pass over the other macros and drop onto their M4 supply stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# notch
# the grid generator lays straps and pins over the whole rectangle, so every shape that reaches into the notch is
# cut back to its edge or removed. The rails on that edge straddle it by half their width and stay whole, because
# the rows below need them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]

set straddle [expr {round(0.05 * [$block getDbUnitsPerMicron])}]

proc clipped {x1 y1 x2 y2} {
  if {$x2 <= $::notch_x + $::straddle || $y2 <= $::notch_y + $::straddle} {
    return [list $x1 $y1 $x2 $y2]
  }
  if {$x2 - $x1 > $y2 - $y1 && $x1 < $::notch_x} {
    return [list $x1 $y1 $::notch_x $y2]
  }
  if {$y2 - $y1 >= $x2 - $x1 && $y1 < $::notch_y} {
    return [list $x1 $y1 $x2 $::notch_y]
  }
  return {}
}

foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set new [clipped {*}$old]
      if {$new eq $old} continue
      if {[llength $new] && ![$box isVia]} {
        odb::dbSBox_create $wire [$box getTechLayer] {*}$new [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
    }
  }
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      set shapes [lmap box [$pin getBoxes] { list [$box getTechLayer] [clipped [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }]
      odb::dbBPin_destroy $pin
      foreach shape $shapes {
        lassign $shape layer new
        if {![llength $new]} continue
        set kept [odb::dbBPin_create $term]
        odb::dbBox_create $kept $layer {*}$new
        $kept setPlacementStatus FIRM
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/floorplan/power.odb
write_def $build/floorplan/power.def
