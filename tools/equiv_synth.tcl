# synth.tcl as the flow runs it, with the inner stages written for eqcheck. The stages guide the proof and leave
# the netlist as it is, so this netlist matches the flow's byte for byte.
set stages [lindex $argv end]
set argv [lrange $argv 0 end-1]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages
}

source [file join [file dirname [info script]] synth.tcl]
