module cce_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  output logic        stream_enable,
  output logic [1:0]  inject_mode,
  output logic [2:0]  inject_word,
  input  logic        inject_taken,

  input  logic        sweep_done,
  input  logic        start_acked,
  input  logic        log_full,
  input  logic        resend_active,

  input  logic        host_corrected,
  input  logic        host_uncorrectable,
  input  logic        stream_corrected,
  input  logic        stream_uncorrectable,
  input  logic        ue_valid,
  input  logic [9:0]  ue_line,
  input  logic        ack_drop,
  input  logic        nak_taken,
  input  logic        timeout,
  input  logic        record_built,

  input  logic [19:0] acked_sequence,
  input  logic [19:0] next_sequence,
  input  logic [7:0]  epoch
);

endmodule
