module cce_link_rx (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_data,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         flit_valid,
  output logic [95:0]  flit_data,
  output logic         rx_reset_done
);

endmodule
