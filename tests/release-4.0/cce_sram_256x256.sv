module cce_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  cce_clock_gate u_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
