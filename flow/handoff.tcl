source [file dirname [info script]]/open.tcl
read_db $build/eco/maglic_cce.odb
set handoff $env(HANDOFF)

# routed netlist, without fill and taps
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/maglic_cce.v

# abstract
write_abstract_lef -bloat_occupied_layers $handoff/maglic_cce.lef

# the notch
# the abstract's obstructions cover the bounding rectangle, so each is cut to the L-shaped outline, which leaves the
# notch free for the mirror-link PCS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {(([$core xMin] + [$core xMax]) / 2 + [$core xMin]) / double($dbu)}]
set notch_y [expr {(([$core yMin] + [$core yMax]) / 2 + [$core yMin]) / double($dbu)}]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set file [open $handoff/maglic_cce.lef]
set text [read $file]
close $file
set lines {}
set obstruction 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  }
  if {$obstruction && [regexp {^(\s*)RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;$} $line -> indent x y]
      && abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
    lappend lines "${indent}RECT 0 0 $width $notch_y ;"
    lappend lines "${indent}RECT 0 $notch_y $notch_x $height ;"
    continue
  }
  lappend lines $line
}
set file [open $handoff/maglic_cce.lef w]
puts -nonewline $file [join $lines \n]
close $file
