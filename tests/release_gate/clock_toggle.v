// the proof's clock input changes in every step, so that each step is one phase of the clock
module clock_toggle (
  input clk
);

  reg clk_previous = 1'b1;

  always @($global_clock) begin
    clk_previous <= clk;
    assume (clk != clk_previous);
  end

endmodule
