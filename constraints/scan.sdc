# idle scan ports in func
# the delays are added, because the layout's constraints also time these ports against scan_clk
# every chain stays in one clock domain. The layout stitches the link_rx_clk chains to ports 36 and 37, the
# link_tx_clk chain to port 38, the ring_clk chain to port 39 and the core_clk chains to the others, so each idle
# port is timed against its own chain's clock.
set chain_clocks {36 link_rx_clk 37 link_rx_clk 38 link_tx_clk 39 ring_clk}
foreach clock {core_clk link_rx_clk link_tx_clk ring_clk} {
  set inputs {}
  set outputs {}
  # ports are taken by their index in the name, because an escaped bus-bit pattern misses them in a database read from DEF
  foreach port [get_ports {scan_in* scan_out*}] {
    if {![regexp {^(scan_in|scan_out)\[([0-9]+)\]$} [get_full_name $port] whole bus index]} {
      error "scan port [get_full_name $port] has no index"
    }
    set chain_clock [expr {[dict exists $chain_clocks $index] ? [dict get $chain_clocks $index] : "core_clk"}]
    if {$chain_clock ne $clock} {
      continue
    }
    if {$bus eq "scan_in"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  port_budget [at_mean_arrival $clock] 300.0 $inputs $outputs {-add_delay}
}
