module cce_host_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         sweep_done,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [9:0]   host_req_line,
  input  logic [511:0] host_req_wdata,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [511:0] host_rsp_rdata,
  output logic [1:0]   host_rsp_error,

  output logic         bank_valid,
  input  logic         bank_ready,
  output logic         bank_write,
  output logic [9:0]   bank_line,
  output logic [511:0] bank_wdata,
  input  logic         bank_rsp_valid,
  input  logic [511:0] bank_rsp_rdata,
  input  logic [1:0]   bank_rsp_error,

  output logic [3:0]   pending_write_valid,
  output logic [39:0]  pending_write_line,

  output logic         read_corrected,
  output logic         read_uncorrectable
);

endmodule
