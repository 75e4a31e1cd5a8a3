module cce_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic functional_select;

  // the kit has no 2:1 mux, so the select is built from an and-or cell with its own inverter
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
