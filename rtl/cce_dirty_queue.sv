module cce_dirty_queue (
  input  logic        clk,
  input  logic        rst_n,

  output logic [19:0] next_sequence,
  input  logic        push_valid,
  input  logic [9:0]  push_line,

  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [9:0]  pop_line,
  output logic        empty
);

endmodule
