set platform $env(FLOW_HOME)/platforms/asap7
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}
read_def $env(PATCH_START)
set block [ord::get_db_block]

# moves
# every pin named is taken off its net and put on the net given, which is made when its name starts with eco_
set changed {}
set moves 0
set file [open $env(PATCH_FILE)]
while {[gets $file line] >= 0} {
  regsub {#.*$} $line {} line
  if {[llength $line] == 0} continue
  if {[llength $line] != 3} {
    error "patch line not understood: $line"
  }
  lassign $line name pin target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch names no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $term disconnect
  }
  if {$target ne "open"} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      if {![string match eco_* $target]} {
        error "patch names no net $target"
      }
      set net [odb::dbNet_create $block $target]
      $net setSigType SIGNAL
    }
    $term connect $net
    dict set changed $target 1
  }
  puts [format "patch: %s/%s %s -> %s" $name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $target]
  incr moves
}
close $file

# nets left without pins lose their wires with the net itself
set routed {}
set removed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
  } else {
    lappend routed $name
  }
}
puts "patch: $moves pins moved, [llength $routed] nets to route, [llength $removed] nets removed ([join $removed {, }])"

set out [open $env(PATCH_NETS) w]
puts $out [join [lsort $routed] \n]
close $out
write_def $env(PATCH_DEF)
