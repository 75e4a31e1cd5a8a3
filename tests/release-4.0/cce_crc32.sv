module cce_crc32 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         first,
  input  logic         last,
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // bit 0 is shifted in first
  function automatic logic [31:0] advance(input logic [31:0] value, input logic [127:0] bits, input int count);
    logic [31:0] result;
    logic        feedback;
    result = value;
    for (int i = 0; i < count; i++) begin
      feedback = result[31] ^ bits[i];
      result = {result[30:0], 1'b0} ^ ({32{feedback}} & POLYNOMIAL);
    end
    return result;
  endfunction

  // each bit of the new state is the parity of fixed subsets of the old state and
  // the data, written as masks so that synthesis builds balanced xor trees
  function automatic logic [31:0][31:0] state_masks(input int count);
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j, 128'd0, count);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][127:0] data_masks(input int count);
    logic [31:0][127:0] masks;
    logic [31:0]        column;
    for (int j = 0; j < 128; j++) begin
      column = advance(32'd0, 128'd1 << j, count);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0]  FULL_STATE = state_masks(128);
  localparam logic [31:0][127:0] FULL_DATA = data_masks(128);
  localparam logic [31:0][31:0]  TAIL_STATE = state_masks(96);
  localparam logic [31:0][127:0] TAIL_DATA = data_masks(96);
  localparam logic [31:0]        START = advance(32'hFFFFFFFF, 128'd0, 128);

  logic [31:0] data_term;
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic [31:0] state;
  logic [31:0] full_step;
  logic [31:0] tail_step;

  // data term of each chunk, one cycle ahead of the state
  logic term_clk;

  cce_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] <= last ? ^(data & TAIL_DATA[i]) : ^(data & FULL_DATA[i]);
    end
  end

  always_ff @(posedge clk) begin
    step_valid <= enable;
    step_first <= first;
    step_last <= last;
  end

  // state
  // the first chunk starts from all ones, whose term is a constant
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      full_step[i] = ^(state & FULL_STATE[i]);
      tail_step[i] = ^(state & TAIL_STATE[i]);
    end
  end

  logic state_clk;

  cce_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (step_first) begin
      state <= START ^ data_term;
    end else begin
      state <= (step_last ? tail_step : full_step) ^ data_term;
    end
  end

  assign crc = ~state;

endmodule
