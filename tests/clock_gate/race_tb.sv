`timescale 1ns/1ps

module clock_gate_race_tb;

  localparam int CYCLES = 600;
  localparam int WRITE_CYCLES = 256;
  localparam realtime PERIOD = 0.74;

  // every check reads its inputs this long before a rising edge and its results this long after it
  localparam realtime STROBE = 0.01;

  logic core_clk = 1'b0;
  logic clock;
  logic register_clock;
  logic macro_clock;

  cce_clock_mux u_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .clk            (clock)
  );

  // sources on the ungated clock
  logic [15:0] pattern = 16'hACE1;
  logic [15:0] count = '0;
  logic        load = 1'b0;
  logic        select = 1'b0;
  logic        write = 1'b1;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;

  always_ff @(posedge clock) begin
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    count <= count + 16'd1;
    load <= pattern[0];
    select <= count < 16'(WRITE_CYCLES) || pattern[3] || pattern[7];
    write <= count < 16'(WRITE_CYCLES);
    address <= address + 8'd1;
    write_data <= {pattern, ~pattern, count, ~count};
  end

  // a register and a macro on gated clocks
  cce_clock_gate u_register_gate (
    .clk         (clock),
    .enable      (load),
    .test_enable (1'b0),
    .gated_clk   (register_clock)
  );

  cce_clock_gate u_macro_gate (
    .clk         (clock),
    .enable      (select),
    .test_enable (1'b0),
    .gated_clk   (macro_clock)
  );

  logic [15:0] captured = '0;
  logic [15:0] follower = '0;
  logic [63:0] read_data;

  always_ff @(posedge register_clock) begin
    captured <= count;
  end

  always_ff @(posedge clock) begin
    follower <= captured;
  end

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // the same macro behind the project's wrapper, which gates its clock with the select
  logic [63:0] wrapper_read_data;

  cce_sram_256x64 u_wrapper (
    .clk         (clock),
    .test_enable (1'b0),
    .select      (select),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (wrapper_read_data)
  );

  // edges seen by each gated clock since the last check
  int register_edges = 0;
  int macro_edges = 0;
  int wrapper_edges = 0;

  always @(posedge register_clock) register_edges++;
  always @(posedge macro_clock) macro_edges++;
  always @(posedge u_wrapper.u_macro.clk) wrapper_edges++;

  // values before each edge
  logic [15:0] count_before;
  logic [15:0] captured_before;
  logic        load_before;
  logic        select_before;
  logic        write_before;
  logic [7:0]  address_before;
  logic [63:0] write_data_before;
  logic [63:0] word_before;
  logic [63:0] wrapper_word_before;

  int failures = 0;
  int register_loads = 0;
  int macro_writes = 0;
  int macro_reads = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("CLOCK-GATE RACE FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic check_edge(input int cycle);
    if (register_edges != int'(load_before))
      fail($sformatf("cycle %0d: the register gate gave %0d edges with its enable at %b", cycle, register_edges, load_before));
    if (macro_edges != int'(select_before))
      fail($sformatf("cycle %0d: the macro gate gave %0d edges with its enable at %b", cycle, macro_edges, select_before));
    if (wrapper_edges != int'(select_before))
      fail($sformatf("cycle %0d: the wrapper's macro took %0d edges with its select at %b", cycle, wrapper_edges, select_before));

    if (register_edges == 1) begin
      register_loads++;
      if (captured !== count_before)
        fail($sformatf("cycle %0d: the gated register took %h, the source held %h before the edge and %h after it",
                       cycle, captured, count_before, count));
    end else if (captured !== captured_before) begin
      fail($sformatf("cycle %0d: the gated register changed from %h to %h without an edge", cycle, captured_before, captured));
    end
    if (follower !== captured_before)
      fail($sformatf("cycle %0d: the ungated follower took %h, the gated register held %h before the edge",
                     cycle, follower, captured_before));

    if (macro_edges == 1 && write_before) begin
      macro_writes++;
      if (u_macro.memory[address_before] !== write_data_before)
        fail($sformatf("cycle %0d: word %0d holds %h after a write of %h", cycle, address_before,
                       u_macro.memory[address_before], write_data_before));
    end else if (macro_edges == 1) begin
      macro_reads++;
      if (read_data !== word_before)
        fail($sformatf("cycle %0d: the macro read %h at address %0d, which held %h (address after the edge %0d)",
                       cycle, read_data, address_before, word_before, address));
    end

    if (wrapper_edges == 1 && write_before) begin
      if (u_wrapper.u_macro.memory[address_before] !== write_data_before)
        fail($sformatf("cycle %0d: word %0d behind the wrapper holds %h after a write of %h", cycle, address_before,
                       u_wrapper.u_macro.memory[address_before], write_data_before));
    end else if (wrapper_edges == 1) begin
      if (wrapper_read_data !== wrapper_word_before)
        fail($sformatf("cycle %0d: the wrapper read %h at address %0d, which held %h (address after the edge %0d)",
                       cycle, wrapper_read_data, address_before, wrapper_word_before, address));
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 2 - STROBE);
      count_before = count;
      captured_before = captured;
      load_before = load;
      select_before = select;
      write_before = write;
      address_before = address;
      write_data_before = write_data;
      word_before = u_macro.memory[address];
      wrapper_word_before = u_wrapper.u_macro.memory[address];
      register_edges = 0;
      macro_edges = 0;
      wrapper_edges = 0;
      #(STROBE);
      core_clk = 1'b1;
      #(STROBE);
      check_edge(cycle);
      #(PERIOD / 2 - STROBE);
      core_clk = 1'b0;
    end

    $display("gated register loads %0d, macro writes %0d, macro reads %0d, failures %0d",
             register_loads, macro_writes, macro_reads, failures);
    if (register_loads < CYCLES / 4 || macro_writes < WRITE_CYCLES / 4 || macro_reads < (CYCLES - WRITE_CYCLES) / 4)
      fail("too few gated edges to show the order");
    if (failures == 0)
      $display("CLOCK-GATE RACE PASS");
    else
      $fatal(1, "CLOCK-GATE RACE FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
