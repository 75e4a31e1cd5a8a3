source [file dirname [info script]]/open.tcl
read_db $build/floorplan/spares.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set_dont_use [concat $barred $slvt]

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# the cells fill under half of the free area, and a density above that keeps each unit together
global_placement -timing_driven -density 0.55

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]

# a point just inside the core from a port, by the edge that the port is on
proc inside {port inset} {
  global block dbu core notch_x notch_y
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset [expr {round($inset * $dbu)}]
  if {$x < [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } elseif {$y < [$core yMin]} {
    set y [expr {[$core yMin] + $inset}]
  } elseif {$y - $notch_y > $x - $notch_x} {
    set x [expr {$notch_x - $inset}]
  } else {
    set y [expr {$notch_y - $inset}]
  }
  list $x $y
}

proc move {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# clock muxes at their clock pins
# each domain's tree starts at its mux, so the mux and its select inverter stand just inside the clock pin
foreach {mux port} {u_core_clock_mux core_clk u_link_tx_clock_mux link_tx_clk u_link_rx_clock_mux link_rx_clk
                    u_ring_clock_mux ring_clk} {
  foreach cell {u_mux u_select} {
    move [$block findInst $mux.$cell] [inside $port 3.0]
  }
}

# first registers of the link at the notch edges
# the link data is timed from the clock pins, so the registers that take or drive it stand beside their pins, where
# the short tree from the mux reaches them early. Buffers and inverters between port and register are followed.
proc port_registers {net direction} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {$direction eq "in" && [$term isInputSignal]} {
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend found {*}[port_registers [[$inst findITerm Y] getNet] in]
      }
    } elseif {$direction eq "out" && [$term isOutputSignal]} {
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend found {*}[port_registers [[$inst findITerm A] getNet] out]
      }
    }
  }
  return $found
}

set moved 0
foreach term [$block getBTerms] {
  set port [$term getName]
  if {![regexp {^link_(rx|tx)_(data|valid|rst_n)} $port]} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set direction [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [port_registers $net $direction] {
    move $inst [inside $port 2.0]
    incr moved
  }
}
puts "link: $moved first registers moved to the notch edges"

write_db $build/place/global.odb
write_def $build/place/global.def
