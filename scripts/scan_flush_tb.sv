`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // each chain gets a start marker, its own index and then 0011 repeated
  localparam int PATTERN = 64;
  localparam logic [7:0] MARKER = 8'hE4;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  maglic_cce dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .host_req_valid(1'b0),
    .host_req_ready(),
    .host_req_write(1'b0),
    .host_req_line(10'd0),
    .host_req_wdata(512'd0),
    .host_rsp_valid(),
    .host_rsp_ready(1'b0),
    .host_rsp_rdata(),
    .host_rsp_error(),
    .desc_in_valid(1'b0),
    .desc_in_ready(),
    .desc_in_data(48'd0),
    .desc_out_valid(),
    .desc_out_ready(1'b0),
    .desc_out_data(),
    .link_tx_clk(1'b0),
    .link_tx_rst_n(1'b1),
    .link_tx_valid(),
    .link_tx_data(),
    .link_rx_clk(1'b0),
    .link_rx_rst_n(1'b1),
    .link_rx_valid(1'b0),
    .link_rx_data(256'd0),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic logic bit_of(input int chain, input int position);
    logic [15:0] head;
    head = {MARKER, 8'(chain)};
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position < 16)
      return head[15 - position];
    return position % 4 >= 2;
  endfunction

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  logic expected;

  initial begin
    longest = 0;
    foreach (LENGTH[chain])
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;

    // edge k takes bit k at scan_in, and the value sampled at edge m left the chain's last flop at edge m - 1
    for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = bit_of(chain, edge_index);
      #2.5 scan_clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain] && edge_index < LENGTH[chain] + PATTERN) begin
          // every SDFH stage drives its successor from QN, so a chain of odd length inverts
          expected = bit_of(chain, edge_index - LENGTH[chain]) ^ LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("SCAN FLUSH FAIL chain %0d: bit %0d of the pattern came out as %b, expected %b",
                       chain, edge_index - LENGTH[chain], scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      #2.5 scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || checked[chain] != PATTERN)
        $error("SCAN FLUSH FAIL chain %0d of %0d flops: %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], checked[chain]);
      else
        $display("chain %0d: %0d flops, %0d bits as expected", chain, LENGTH[chain], PATTERN);
    end
    if (errors.sum() == 0)
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, longest + PATTERN);
    $finish;
  end

endmodule
