`timescale 1ns/1ps

module register_reset_tb;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 700;
  localparam int TIMEOUT_CYCLES = 4096;
  localparam logic [5:0] NODE = 6'h2C;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam int REGISTERS = 14;

  logic core_clk = 1'b0;
  logic link_tx_clk = 1'b0;
  logic link_rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_tx_rst_n = 1'b0;
  logic link_rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic host_req_write = 1'b0;
  logic [9:0] host_req_line = '0;
  logic [511:0] host_req_wdata = '0;
  logic host_rsp_valid;
  logic [511:0] host_rsp_rdata;
  logic [1:0] host_rsp_error;
  logic link_rx_valid = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [39:0] scan_out;

  maglic_cce dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_write(host_req_write),
    .host_req_line(host_req_line), .host_req_wdata(host_req_wdata),
    .host_rsp_valid(host_rsp_valid), .host_rsp_ready(1'b1), .host_rsp_rdata(host_rsp_rdata),
    .host_rsp_error(host_rsp_error),
    .desc_in_valid(1'b0), .desc_in_ready(), .desc_in_data('0),
    .desc_out_valid(), .desc_out_ready(1'b1), .desc_out_data(),
    .link_tx_clk(link_tx_clk), .link_tx_rst_n(link_tx_rst_n), .link_tx_valid(), .link_tx_data(),
    .link_rx_clk(link_rx_clk), .link_rx_rst_n(link_rx_rst_n), .link_rx_valid(link_rx_valid), .link_rx_data('0),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_ready(ring_in_ready), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_ready(1'b1), .ring_out_data(ring_out_data),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  always #0.37035 core_clk = ~core_clk;
  always #0.64 link_tx_clk = ~link_tx_clk;
  always #0.6399 link_rx_clk = ~link_rx_clk;
  always #2.0 ring_clk = ~ring_clk;

  // reset values from the register table of the Maglic-CCE interface, Register ring, where EPOCH keeps its value
  logic [7:0]  address [REGISTERS];
  logic [31:0] reset_value [REGISTERS];
  logic [31:0] reset_mask [REGISTERS];
  string       name [REGISTERS];

  task automatic define_register(input int index, input string label, input logic [31:0] value, input logic [31:0] mask);
    address[index] = 8'(index);
    name[index] = label;
    reset_value[index] = value;
    reset_mask[index] = mask;
  endtask

  initial begin
    define_register(0, "ID", 32'h4D434345, '1);
    define_register(1, "CONTROL", 32'h1, 32'h1);
    define_register(2, "STATUS", 32'h1, 32'h7);
    define_register(3, "ECC_INJECT", 32'h0, 32'h1F);
    define_register(4, "CORRECTED", 32'h0, 32'hFFFF);
    define_register(5, "UNCORRECTABLE", 32'h0, 32'hFFFF);
    define_register(6, "UE_LINE", 32'h0, 32'h8000_03FF);
    define_register(7, "ACK_DROPS", 32'h0, 32'hFFFF);
    define_register(8, "NAKS", 32'h0, 32'hFFFF);
    define_register(9, "TIMEOUTS", 32'h0, 32'hFFFF);
    define_register(10, "ACKED_SEQ", 32'hF_FFFF, 32'hF_FFFF);
    define_register(11, "NEXT_SEQ", 32'h0, 32'hF_FFFF);
    define_register(12, "EPOCH", 32'h0, 32'h0);
    define_register(13, "RECORDS", 32'h0, 32'hFFFF);
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("REGISTER RESET FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one register access over the ring, header and data in, response header and data out
  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic access(input logic write, input logic [7:0] register_address, input logic [31:0] data,
                        output logic [31:0] result);
    logic [31:0] header;
    ring_word({write ? KIND_WRITE : KIND_READ, NODE, register_address, 16'h0000});
    ring_word(data);
    do @(posedge ring_clk); while (ring_out_valid !== 1'b1);
    header = ring_out_data;
    do @(posedge ring_clk); while (ring_out_valid !== 1'b1);
    result = ring_out_data;
    if (header[15] !== 1'b0)
      fail($sformatf("register %02h answered with header %h", register_address, header));
  endtask

  task automatic host_request(input logic write, input logic [9:0] line, input logic [511:0] data);
    @(negedge core_clk);
    host_req_valid = 1'b1;
    host_req_write = write;
    host_req_line = line;
    host_req_wdata = data;
    do @(posedge core_clk); while (host_req_ready !== 1'b1);
    @(negedge core_clk);
    host_req_valid = 1'b0;
  endtask

  task automatic host_read(input logic [9:0] line);
    host_request(1'b0, line, '0);
    do @(posedge core_clk); while (host_rsp_valid !== 1'b1);
  endtask

  task automatic check_reset_values(input string when);
    logic [31:0] value;
    for (int index = 0; index < REGISTERS; index++) begin
      access(1'b0, address[index], 32'h0, value);
      if ($isunknown(value & reset_mask[index]) || ((value ^ reset_value[index]) & reset_mask[index]) != 0)
        fail($sformatf("%s: %s reads %h, %h expected under mask %h", when, name[index], value, reset_value[index],
                       reset_mask[index]));
    end
  endtask

  task automatic expect_nonzero(input int index, input logic [31:0] mask);
    logic [31:0] value;
    access(1'b0, address[index], 32'h0, value);
    if ((value & mask) == 0 || $isunknown(value & mask))
      fail($sformatf("before the reset: %s reads %h, so the reset of it is not shown", name[index], value));
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    #0.1 core_rst_n = 1'b1;
  endtask

  logic [31:0] result;

  initial begin
    // resets at their minimum length, all from the start
    fork
      begin
        core_cycles(CORE_RESET_CYCLES);
        #0.1 core_rst_n = 1'b1;
      end
      begin
        repeat (LINK_RESET_CYCLES) @(posedge link_tx_clk);
        #0.1 link_tx_rst_n = 1'b1;
      end
      begin
        repeat (LINK_RESET_CYCLES) @(posedge link_rx_clk);
        #0.1 link_rx_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
      end
    join
    core_cycles(SWEEP_CYCLES);
    check_reset_values("after power-up");

    // records, an ECC error of each kind, a dropped acknowledgment and a timeout
    for (int line = 0; line < 8; line++)
      host_request(1'b1, 10'(line), {16{32'hA5A5_0000 | line}});
    access(1'b1, 8'h03, 32'h1, result);
    host_request(1'b1, 10'd20, {16{32'h1234_5678}});
    host_read(10'd20);
    access(1'b1, 8'h03, 32'h2, result);
    host_request(1'b1, 10'd21, {16{32'h8765_4321}});
    host_read(10'd21);
    @(negedge link_rx_clk);
    link_rx_valid = 1'b1;
    @(negedge link_rx_clk);
    link_rx_valid = 1'b0;
    core_cycles(TIMEOUT_CYCLES + 200);
    access(1'b1, 8'h01, 32'h0, result);
    access(1'b1, 8'h03, 32'h9, result);
    expect_nonzero(3, 32'h1F);
    expect_nonzero(4, 32'hFFFF);
    expect_nonzero(5, 32'hFFFF);
    expect_nonzero(6, 32'h8000_03FF);
    expect_nonzero(7, 32'hFFFF);
    expect_nonzero(9, 32'hFFFF);
    expect_nonzero(11, 32'hF_FFFF);
    expect_nonzero(13, 32'hFFFF);

    // a core reset alone, with the state above to clear
    reset_core();
    core_cycles(SWEEP_CYCLES);
    check_reset_values("after a core reset");

    $display("register reset checks done, failures %0d", failures);
    if (failures == 0)
      $display("REGISTER RESET PASS");
    else
      $fatal(1, "REGISTER RESET FAIL: %0d checks failed", failures);
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    $fatal(1, "REGISTER RESET FAIL: the run did not finish by %0t", $time);
  end

endmodule
