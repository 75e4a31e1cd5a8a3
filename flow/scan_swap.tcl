source [file dirname [info script]]/open.tcl
read_db $build/floorplan/power.odb

# scan flops
# the database cannot swap masters whose pins differ, so a new scan cell of the same edge, drive and threshold
# takes over each flop's nets and name. Scan inputs are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([RLS]+)$} $master -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan cell for $master ([$inst getName])"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "flops without a scan cell: [lrange $plain 0 9]"
}
connect_supplies
puts "scan: $swapped flops swapped"

write_db $build/floorplan/scan.odb
write_def $build/floorplan/scan.def
