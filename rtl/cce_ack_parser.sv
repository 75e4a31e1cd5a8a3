module cce_ack_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flit_valid,
  input  logic [95:0] flit_data,

  input  logic [7:0]  epoch,
  input  logic [19:0] acked_sequence,
  input  logic [19:0] last_sent_sequence,

  output logic        ack_valid,
  output logic        ack_nak,
  output logic [19:0] ack_sequence,
  output logic        drop
);

endmodule
