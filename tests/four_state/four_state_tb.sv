`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam logic [5:0] NODE = 6'h2C;
  localparam logic [31:0] ID = 32'h4D434345;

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
  logic host_rsp_ready = 1'b1;
  logic [511:0] host_rsp_rdata;
  logic [1:0] host_rsp_error;
  logic desc_in_valid = 1'b0;
  logic desc_in_ready;
  logic [47:0] desc_in_data = '0;
  logic desc_out_valid;
  logic desc_out_ready = 1'b1;
  logic [47:0] desc_out_data;
  logic link_tx_valid;
  logic [255:0] link_tx_data;
  logic link_rx_valid = 1'b0;
  logic [255:0] link_rx_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic [39:0] scan_out;

  maglic_cce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_write(host_req_write),
    .host_req_line(host_req_line),
    .host_req_wdata(host_req_wdata),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_rdata(host_rsp_rdata),
    .host_rsp_error(host_rsp_error),
    .desc_in_valid(desc_in_valid),
    .desc_in_ready(desc_in_ready),
    .desc_in_data(desc_in_data),
    .desc_out_valid(desc_out_valid),
    .desc_out_ready(desc_out_ready),
    .desc_out_data(desc_out_data),
    .link_tx_clk(link_tx_clk),
    .link_tx_rst_n(link_tx_rst_n),
    .link_tx_valid(link_tx_valid),
    .link_tx_data(link_tx_data),
    .link_rx_clk(link_rx_clk),
    .link_rx_rst_n(link_rx_rst_n),
    .link_rx_valid(link_rx_valid),
    .link_rx_data(link_rx_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  // clocks, with the link_rx clock at its fast limit
  always #0.37035 core_clk = ~core_clk;
  always #0.64 link_tx_clk = ~link_tx_clk;
  always #0.6399 link_rx_clk = ~link_rx_clk;
  always #2.0 ring_clk = ~ring_clk;

  // resets at their minimum length, all asserted from the start
  bit core_done = 1'b0;
  bit link_tx_done = 1'b0;
  bit link_rx_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_done = 1'b1;
  end

  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge link_tx_clk);
    #0.1 link_tx_rst_n = 1'b1;
    link_tx_done = 1'b1;
  end

  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge link_rx_clk);
    #0.1 link_rx_rst_n = 1'b1;
    link_rx_done = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    ring_done = 1'b1;
  end

  // control outputs, sampled at every edge of their clock once all resets have ended
  bit checking = 1'b0;
  int unsigned core_samples = 0;
  int unsigned link_samples = 0;
  int unsigned ring_samples = 0;
  int unsigned unknown [string];
  realtime first_unknown [string];

  function automatic void sample(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      sample("host_req_ready", host_req_ready);
      sample("host_rsp_valid", host_rsp_valid);
      sample("host_rsp_error", host_rsp_error);
      sample("desc_in_ready", desc_in_ready);
      sample("desc_out_valid", desc_out_valid);
    end
  end

  always @(posedge link_tx_clk) begin
    if (checking) begin
      link_samples++;
      sample("link_tx_valid", link_tx_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      sample("ring_in_ready", ring_in_ready);
      sample("ring_out_valid", ring_out_valid);
    end
  end

  // ring packet, header and data
  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_receive(output logic [31:0] header, output logic [31:0] data);
    do @(posedge ring_clk); while (ring_out_valid !== 1'b1);
    header = ring_out_data;
    do @(posedge ring_clk); while (ring_out_valid !== 1'b1);
    data = ring_out_data;
  endtask

  task automatic host_request(input logic write, input logic [9:0] line, input logic [511:0] wdata);
    @(negedge core_clk);
    host_req_valid = 1'b1;
    host_req_write = write;
    host_req_line = line;
    host_req_wdata = wdata;
    do @(posedge core_clk); while (host_req_ready !== 1'b1);
    @(negedge core_clk);
    host_req_valid = 1'b0;
  endtask

  logic [511:0] pattern;
  logic [31:0] header;
  logic [31:0] data;

  initial begin
    wait (core_done && link_tx_done && link_rx_done && ring_done);
    @(posedge core_clk);
    checking = 1'b1;
    $display("resets ended at %0t", $time);

    // ring read of ID while the sweep runs
    fork
      begin
        ring_word({2'd1, NODE, 8'h00, 16'h0000});
        ring_word(32'h0);
        ring_receive(header, data);
        $display("ring response header %h data %h at %0t", header, data, $time);
      end
    join_none

    // host write and read once the sweep has ended
    pattern = {16{32'hC0DE_00A5}};
    host_request(1'b1, 10'd5, pattern);
    host_request(1'b0, 10'd5, '0);
    do @(posedge core_clk); while (host_rsp_valid !== 1'b1);
    $display("host read data %s, error %b at %0t", host_rsp_rdata === pattern ? "as written" : "differs", host_rsp_error, $time);

    // descriptor of a clean line, released at once
    @(negedge core_clk);
    desc_in_valid = 1'b1;
    desc_in_data = {38'h12_3456_789A, 10'd9};
    do @(posedge core_clk); while (desc_in_ready !== 1'b1);
    @(negedge core_clk);
    desc_in_valid = 1'b0;
    do @(posedge core_clk); while (desc_out_valid !== 1'b1);
    $display("descriptor %h released at %0t", desc_out_data, $time);

    wait fork;
    repeat (200) @(posedge core_clk);
    $display("samples: core_clk %0d, link_tx_clk %0d, ring_clk %0d", core_samples, link_samples, ring_samples);
    foreach (unknown[name])
      $error("FOUR-STATE FAIL: %s unknown at %0d sampled edges, first at %0.3f ns", name, unknown[name], first_unknown[name]);
    if (unknown.size() == 0)
      $display("FOUR-STATE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $error("FOUR-STATE FAIL: the traffic did not finish by %0t", $time);
    $finish;
  end

endmodule
