module cce_release_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,

  input  logic        desc_in_valid,
  output logic        desc_in_ready,
  input  logic [47:0] desc_in_data,
  output logic        desc_out_valid,
  input  logic        desc_out_ready,
  output logic [47:0] desc_out_data,

  input  logic [3:0]  pending_write_valid,
  input  logic [39:0] pending_write_line,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [9:0]  lookup_line,
  input  logic        lookup_rsp_valid,
  input  logic        lookup_rsp_wait,
  input  logic [19:0] lookup_rsp_sequence,

  input  logic [19:0] acked_sequence
);

endmodule
