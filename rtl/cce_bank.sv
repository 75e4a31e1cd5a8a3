module cce_bank #(
  parameter int BANKS = 4,
  parameter int BANK = 0,
  localparam int INDEX_BITS = $clog2(1024 / BANKS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  output logic                  sweep_done,

  input  logic                  host_valid,
  output logic                  host_ready,
  input  logic                  host_write,
  input  logic [INDEX_BITS-1:0] host_index,
  input  logic [511:0]          host_wdata,
  input  logic [1:0]            inject_mode,
  input  logic [2:0]            inject_word,
  output logic                  inject_taken,
  output logic                  host_rsp_valid,
  output logic [511:0]          host_rsp_rdata,
  output logic [1:0]            host_rsp_error,

  input  logic [19:0]           next_sequence,
  output logic                  sequence_taken,
  output logic [INDEX_BITS-1:0] sequence_index,

  input  logic                  stream_valid,
  output logic                  stream_ready,
  input  logic [INDEX_BITS-1:0] stream_index,
  output logic                  stream_rsp_valid,
  output logic [511:0]          stream_rsp_data,
  output logic [1:0]            stream_rsp_error,
  output logic [11:0]           stream_rsp_version,
  output logic [19:0]           stream_rsp_sequence,

  input  logic                  retire_valid,
  output logic                  retire_ready,
  input  logic [INDEX_BITS-1:0] retire_index,
  input  logic [11:0]           retire_version,

  input  logic                  lookup_valid,
  output logic                  lookup_ready,
  input  logic [INDEX_BITS-1:0] lookup_index,
  output logic                  lookup_rsp_valid,
  output logic                  lookup_rsp_wait,
  output logic [19:0]           lookup_rsp_sequence
);

endmodule
