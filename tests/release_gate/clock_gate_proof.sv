module clock_gate_proof (
  input  logic       enable,
  input  logic       test_enable,
  input  logic [7:0] data
);

  // the core clock toggles in every solver step, and every input may change in every step
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  logic gated_clk;

  cce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // a register behind the gate and one with the same enable as its load enable
  logic [7:0] gated = 8'd0;
  logic [7:0] loaded = 8'd0;

  always_ff @(posedge gated_clk) begin
    gated <= data;
  end

  always_ff @(posedge clk) begin
    if (enable | test_enable) begin
      loaded <= data;
    end
  end

  always_comb begin
    assert (gated == loaded);
  end

endmodule
