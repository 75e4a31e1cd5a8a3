module maglic_cce #(
  parameter int BANKS = 4,
  parameter int SCAN_CHAINS = 40
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_write,
  input  logic [9:0]             host_req_line,
  input  logic [511:0]           host_req_wdata,
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [511:0]           host_rsp_rdata,
  output logic [1:0]             host_rsp_error,

  input  logic                   desc_in_valid,
  output logic                   desc_in_ready,
  input  logic [47:0]            desc_in_data,
  output logic                   desc_out_valid,
  input  logic                   desc_out_ready,
  output logic [47:0]            desc_out_data,

  input  logic                   link_tx_clk,
  input  logic                   link_tx_rst_n,
  output logic                   link_tx_valid,
  output logic [255:0]           link_tx_data,

  input  logic                   link_rx_clk,
  input  logic                   link_rx_rst_n,
  input  logic                   link_rx_valid,
  input  logic [255:0]           link_rx_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [31:0]            ring_out_data,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
