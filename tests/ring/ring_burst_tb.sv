`timescale 1ns/1ps

module ring_burst_tb;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam logic [5:0] NODE = 6'h2C;
  localparam logic [5:0] OTHER_NODE = 6'h11;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam int PACKETS = 6;

  logic core_clk = 1'b0;
  logic link_tx_clk = 1'b0;
  logic link_rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_tx_rst_n = 1'b0;
  logic link_rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic [39:0] scan_out;

  maglic_cce dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .host_req_valid(1'b0), .host_req_ready(), .host_req_write(1'b0), .host_req_line('0), .host_req_wdata('0),
    .host_rsp_valid(), .host_rsp_ready(1'b1), .host_rsp_rdata(), .host_rsp_error(),
    .desc_in_valid(1'b0), .desc_in_ready(), .desc_in_data('0),
    .desc_out_valid(), .desc_out_ready(1'b1), .desc_out_data(),
    .link_tx_clk(link_tx_clk), .link_tx_rst_n(link_tx_rst_n), .link_tx_valid(), .link_tx_data(),
    .link_rx_clk(link_rx_clk), .link_rx_rst_n(link_rx_rst_n), .link_rx_valid(1'b0), .link_rx_data('0),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_ready(ring_in_ready), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_ready(ring_out_ready), .ring_out_data(ring_out_data),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  always #0.37035 core_clk = ~core_clk;
  always #0.64 link_tx_clk = ~link_tx_clk;
  always #0.6399 link_rx_clk = ~link_rx_clk;
  always #2.0 ring_clk = ~ring_clk;

  // packets offered back to back, and the words that must come out for them
  logic [31:0] offered [2 * PACKETS];
  logic [31:0] expected [2 * PACKETS];
  logic [31:0] mask [2 * PACKETS];

  function automatic logic [31:0] header(input logic [1:0] kind, input logic [5:0] node, input logic [7:0] address,
                                         input logic error);
    return {kind, node, address, error, 15'd0};
  endfunction

  task automatic packet(input int index, input logic [31:0] request, input logic [31:0] data,
                        input logic [31:0] response, input logic [31:0] answer, input logic [31:0] answer_mask);
    offered[2 * index] = request;
    offered[2 * index + 1] = data;
    expected[2 * index] = response;
    expected[2 * index + 1] = answer;
    mask[2 * index] = '1;
    mask[2 * index + 1] = answer_mask;
  endtask

  initial begin
    packet(0, header(KIND_READ, NODE, 8'h00, 1'b0), 32'h0, header(KIND_RESPONSE, NODE, 8'h00, 1'b0), 32'h4D434345, '1);
    packet(1, header(KIND_READ, OTHER_NODE, 8'h05, 1'b0), 32'h1234_5678,
           header(KIND_READ, OTHER_NODE, 8'h05, 1'b0), 32'h1234_5678, '1);
    packet(2, header(KIND_WRITE, NODE, 8'h01, 1'b0), 32'h0, header(KIND_RESPONSE, NODE, 8'h01, 1'b0), 32'h0, '1);
    packet(3, header(KIND_READ, NODE, 8'h01, 1'b0), 32'h0, header(KIND_RESPONSE, NODE, 8'h01, 1'b0), 32'h0, '1);
    packet(4, header(KIND_WRITE, NODE, 8'h01, 1'b0), 32'h1, header(KIND_RESPONSE, NODE, 8'h01, 1'b0), 32'h1, '1);
    packet(5, header(KIND_READ, NODE, 8'h7F, 1'b0), 32'h0, header(KIND_RESPONSE, NODE, 8'h7F, 1'b1), 32'h0, '0);
  end

  // resets at their minimum length
  bit resets_done = 1'b0;

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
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
    repeat (8) @(posedge ring_clk);
    resets_done = 1'b1;
  end

  int failures = 0;
  int taken = 0;
  int sent = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("RING BURST FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // ring_in_valid stays high from the first word to the last, and each word is replaced once it is taken
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      if (sent != taken - taken % 2)
        fail($sformatf("word %0d (%h) taken while the node holds a packet, with %0d words out", taken, ring_in_data,
                       sent));
      taken++;
    end
    if (ring_out_valid && ring_out_ready) begin
      if (sent >= 2 * PACKETS)
        fail($sformatf("word %h sent after the last expected word", ring_out_data));
      else if ((ring_out_data & mask[sent]) !== (expected[sent] & mask[sent]))
        fail($sformatf("word %0d out is %h, %h expected", sent, ring_out_data, expected[sent]));
      sent++;
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= resets_done && taken < 2 * PACKETS;
    ring_in_data <= taken < 2 * PACKETS ? offered[taken] : '0;
    ring_out_ready <= ($urandom_range(3) != 0);
  end

  initial begin
    wait (resets_done);
    fork
      wait (sent == 2 * PACKETS);
      #4000;
    join_any
    repeat (20) @(posedge ring_clk);
    if (sent != 2 * PACKETS)
      fail($sformatf("%0d of %0d words left the node, %0d were taken", sent, 2 * PACKETS, taken));
    $display("ring words taken %0d, sent %0d, failures %0d", taken, sent, failures);
    if (failures == 0)
      $display("RING BURST PASS");
    else
      $fatal(1, "RING BURST FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
