set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FLOW_BUILD)
set masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
set_thread_count 6

# technology and cells
# SLVT is read everywhere but barred until the repair after the clock tree
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $masters {
  read_lef $platform/lef/$master.lef
}

# slow corner for setup, fast corner for hold
# the macros have a typical view only, which both corners take
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  }
  foreach master $masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
set barred {*DFFHQx4* *DFFLQx4* *DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set slvt {*_ASAP7_75t_SL}

# supply connections
# cells that the scripts create (scan flops, clock buffers, fill) join no supply net on their own, and the rules
# are not kept in the database, so every stage that adds cells connects them again and stops on any left over
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no net, first [lrange $open 0 4]"
  }
}

# clock domain of a clock net, by the clock mux it comes from
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

proc clock_domain {net} {
  global domain_of_net
  set name [$net getName]
  if {[info exists domain_of_net($name)]} {
    return $domain_of_net($name)
  }
  set term [driver $net]
  if {$term eq ""} {
    return [set domain_of_net($name) port]
  }
  set inst [$term getInst]
  if {[regexp {^(u_[a-z_]+_clock_mux)[./]} [$inst getName] -> mux]} {
    set domain $mux
  } else {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock net $name is driven by [$inst getName], which is neither a clock gate nor a buffer"
    }
    set domain [clock_domain [$input getNet]]
  }
  set domain_of_net($name) $domain
}
