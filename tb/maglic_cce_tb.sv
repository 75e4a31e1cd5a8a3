`timescale 1ns/1ps

module maglic_cce_tb;

  localparam int LINES = 1024;
  localparam int BANKS = 2;
  localparam int SERIALS = 1 << 20;
  localparam int SLOTS = 4096;
  localparam logic [5:0] NODE = 6'h2C;
  localparam logic [127:0] FILLER = {16{8'h5A}};

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ECC_INJECT = 8'h03;
  localparam logic [7:0] REG_CORRECTED = 8'h04;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] REG_UE_LINE = 8'h06;
  localparam logic [7:0] REG_ACK_DROPS = 8'h07;
  localparam logic [7:0] REG_NAKS = 8'h08;
  localparam logic [7:0] REG_TIMEOUTS = 8'h09;
  localparam logic [7:0] REG_ACKED_SEQ = 8'h0A;
  localparam logic [7:0] REG_NEXT_SEQ = 8'h0B;
  localparam logic [7:0] REG_EPOCH = 8'h0C;
  localparam logic [7:0] REG_RECORDS = 8'h0D;

  localparam logic [3:0] KIND_ACK = 4'd1;
  localparam logic [3:0] KIND_NAK = 4'd2;

  // the ack crossing (input register, FIFO and synchronizer) is given this
  // many core cycles on top of the five-cycle release bound, because the
  // cycle in which the block registers an acknowledgment is not visible
  localparam int CROSSING_CYCLES = 12;
  localparam int LOOKUP_CYCLES = 32;

  // generator modes
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_BANK = 3;
  localparam int GEN_WRITES = 4;

  // acknowledgment modes of the peer
  localparam int ACK_PROMPT = 0;
  localparam int ACK_NONE = 1;
  localparam int ACK_BATCH = 2;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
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
  logic link_tx_clk = 1'b0;
  logic link_tx_rst_n = 1'b0;
  logic link_tx_valid;
  logic [255:0] link_tx_data;
  logic link_rx_clk = 1'b0;
  logic link_rx_rst_n = 1'b0;
  logic link_rx_valid = 1'b0;
  logic [255:0] link_rx_data = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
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
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "workload";
  int errors = 0;
  real core_period = 0.7407;
  real tx_period = 1.28;
  real rx_period = 1.2798;
  real ring_period = 4.0;
  real watchdog_us = 50.0;
  bit clocks_on = 1'b0;
  bit trace = 1'b0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= 20)
      finish_run();
  endtask

  // a rule broken at every reset is reported once
  bit reported [16];

  task automatic fail_once(input int kind, input string message);
    if (!reported[kind]) begin
      reported[kind] = 1'b1;
      fail({message, " (reported once)"});
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic step(input string name);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, name);
  endtask

  int unsigned rng_state = 32'h2545F491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return rnd() % limit;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rnd();
    return value;
  endfunction

  // crc and data

  function automatic logic [31:0] crc_bits(input logic [639:0] value, input int count);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc ^= 32'h04C11DB7;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] record_crc(input logic [639:0] record);
    logic [639:0] body;
    body = '0;
    body[606:0] = record[606:0];
    return crc_bits(body, 608);
  endfunction

  function automatic logic [31:0] ack_crc(input logic [63:0] message);
    logic [639:0] body;
    body = '0;
    body[63:0] = message;
    return crc_bits(body, 64);
  endfunction

  function automatic logic [95:0] ack_flit(input logic [3:0] kind, input logic [7:0] epoch, input int seq);
    logic [63:0] message;
    logic [19:0] seq20;
    seq20 = seq[19:0];
    message = {28'b0, seq20, epoch, 4'b0, kind};
    return {ack_crc(message), message};
  endfunction

  function automatic logic [63:0] data_word(input logic [31:0] serial, input logic [9:0] line, input int word);
    logic [31:0] x;
    logic [31:0] line32;
    logic [31:0] word32;
    line32 = {22'b0, line};
    word32 = word;
    x = serial * 32'h9E3779B1 + line32 * 32'h85EBCA77 + word32 * 32'hC2B2AE3D;
    x ^= x >> 15;
    x = x * 32'h2C1B3C6D;
    x ^= x >> 12;
    return {serial, x};
  endfunction

  function automatic logic [511:0] line_data(input logic [31:0] serial, input logic [9:0] line);
    logic [511:0] data;
    data = '0;
    if (serial != 0)
      for (int w = 0; w < 8; w++)
        data[64*w +: 64] = data_word(serial, line, w);
    return data;
  endfunction

  // an uncorrectable word is returned as stored: the written word with its
  // bits 1:0 inverted by the injection
  function automatic logic [511:0] stored_data(input logic [31:0] serial, input logic [9:0] line, input logic [2:0] word);
    logic [511:0] data;
    data = line_data(serial, line);
    data[64*word +: 2] = ~data[64*word +: 2];
    return data;
  endfunction

  function automatic int seq_of(input logic [639:0] record);
    return int'(record[531:512]);
  endfunction

  // clocks

  initial begin : core_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : tx_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 0.213;
    forever begin
      edge_time = edge_time + tx_period / 2.0;
      #(edge_time - $realtime);
      link_tx_clk = ~link_tx_clk;
    end
  end

  initial begin : rx_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 0.517;
    forever begin
      edge_time = edge_time + rx_period / 2.0;
      #(edge_time - $realtime);
      link_rx_clk = ~link_rx_clk;
    end
  end

  initial begin : ring_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 1.371;
    forever begin
      edge_time = edge_time + ring_period / 2.0;
      #(edge_time - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run();
  end

  // bench state

  longint cycle = 0;
  int core_resets = 0;
  bit core_was_reset = 1'b0;
  int core_reset_ticks = 0;
  real core_reset_seen_time = 0.0;
  longint core_release_cycle = 0;
  int core_reset_request = 0;
  int core_reset_left = 0;
  bit dut_epoch_known = 1'b0;
  logic [7:0] dut_epoch = 8'h00;

  // host model
  typedef struct packed {
    bit write;
    logic [9:0] line;
    logic [31:0] serial;
    logic [15:0] gap;
  } host_req_t;

  typedef struct packed {
    logic [9:0] line;
    logic [31:0] serial;
    logic [1:0] mode;
    logic [2:0] word;
  } rsp_expect_t;

  host_req_t host_q[$];
  host_req_t host_cur;
  int host_wait = 0;
  rsp_expect_t rsp_q[$];
  logic [31:0] next_serial = 32'd1;
  logic [31:0] last_accepted_serial = 32'd0;
  longint host_accepted = 0;
  longint host_reads_checked = 0;
  logic [31:0] shadow [LINES];
  logic [31:0] first_write [LINES];
  logic [31:0] last_write [LINES];
  logic [31:0] prev_write [LINES];
  longint last_write_cycle [LINES];
  logic [9:0] serial_line [SERIALS];
  int serial_generation [SERIALS];
  logic [31:0] next_same [SERIALS];
  logic [31:0] inject_serial [LINES];
  logic [1:0] inject_mode [LINES];
  logic [2:0] inject_word [LINES];
  bit inject_armed = 1'b0;
  logic [1:0] inject_arm_mode;
  logic [2:0] inject_arm_word;
  bit rsp_prev_valid = 1'b0;
  bit rsp_prev_xfer = 1'b0;
  logic [513:0] rsp_prev_value;
  int host_ready_low_cycles = 0;
  int gen_mode = GEN_NONE;
  int gen_write_percent = 85;
  int gen_hot_percent = 0;
  int gen_gap_percent = 0;
  logic [9:0] gen_hot_line = 10'd77;
  int gen_bank = 0;
  int gen_bank_next = 0;
  int host_rsp_ready_percent = 100;

  // descriptors
  typedef struct packed {
    logic [47:0] data;
    logic [31:0] after_serial;
  } desc_item_t;

  typedef struct packed {
    logic [47:0] data;
    logic [31:0] required;
    bit bounded;
    longint accept_cycle;
  } desc_expect_t;

  desc_item_t desc_q[$];
  desc_expect_t desc_expect_q[$];
  logic [37:0] desc_tag = 38'd1;
  int desc_gen_percent = 0;
  int desc_ready_percent = 100;
  bit desc_prev_valid = 1'b0;
  bit desc_prev_xfer = 1'b0;
  logic [47:0] desc_prev_data;
  longint head_cover_cycle = -1;
  bit head_was_waiting = 1'b0;
  bit head_ready_held = 1'b0;
  longint descriptors_released = 0;
  longint bounded_releases = 0;
  int release_bound_worst = 0;

  // mirror peer, link_tx side
  logic [255:0] frame_flits [5];
  int frame_count = 0;
  bit in_frame = 1'b0;
  bit frame_after_idle = 1'b0;
  bit tx_prev_valid = 1'b0;
  bit tx_prev_reset = 1'b0;
  int tx_reset_ticks = 0;
  real tx_reset_seen_time = 0.0;
  real link_flush_time = 0.0;
  bit peer_has_epoch = 1'b0;
  logic [7:0] peer_epoch = 8'h00;
  int peer_resets_mark = 0;
  int peer_expect = 0;
  int peer_last_seq = -1;
  int peer_max_seq = -1;
  bit peer_lost = 1'b0;
  int peer_nak_seq = 0;
  int peer_epochs = 0;
  logic [31:0] mirror [LINES];
  logic [31:0] acked_serial [LINES];
  logic [31:0] record_serial [LINES];
  logic [11:0] last_version [LINES];
  logic [31:0] last_dirtying = 32'd0;
  int slot_seq [SLOTS];
  logic [9:0] slot_line [SLOTS];
  logic [31:0] slot_serial [SLOTS];
  logic [639:0] slot_record [SLOTS];
  real slot_first_seen [SLOTS];
  int records_new = 0;
  int records_repeated = 0;
  int records_stale = 0;
  int records_damaged = 0;
  int records_skipped = 0;
  int frames_cut = 0;
  int frames_lone = 0;
  int frames_pair = 0;
  int rewinds = 0;
  int timeouts_seen = 0;
  bit rewind_reason = 1'b0;
  real rewind_reason_time = 0.0;
  int damage_seq = -1;
  bit damage_start = 1'b0;
  int damage_permille = 0;
  bit measure_on = 1'b0;
  real last_rewind_time = 0.0;
  real frame_start_time = 0.0;
  real frame_progress_time = 0.0;
  int frame_acked = -1;
  int watch_seq = -1;
  real watch_last_time = 0.0;
  int watch_late = 0;
  real watch_after = 0.0;
  bit start_trap = 1'b0;
  bit start_trapped = 1'b0;
  real start_trap_time = 0.0;
  int trap_max_seq = -1;
  int trap_naks = 0;
  real trap_nak_time = 0.0;
  real start_adopt_time = 0.0;
  int measure_records = 0;
  real measure_first = 0.0;
  real measure_last = 0.0;

  // directed case comparison
  logic [639:0] case_records [64];
  int case_record_count = 0;
  int case_record_next = 0;
  bit case_active = 1'b0;
  logic [31:0] epoch_delta [256];

  // mirror peer, link_rx side
  logic [95:0] inject_q[$];
  int ack_mode = ACK_PROMPT;
  int ack_batch = 1;
  real ack_delay_ns = 0.0;
  int ack_delay_random_ns = 0;
  bit ack_pending = 1'b0;
  int ack_pending_seq = 0;
  real ack_pending_time = 0.0;
  int ack_last_scheduled = -1;
  int model_acked = -1;
  int model_drops = 0;
  int model_naks = 0;
  bit drops_exact = 1'b0;
  real last_progress_time = 0.0;
  bit rx_prev_reset = 1'b1;
  bit rx_hold_in_reset = 1'b1;
  int acks_sent = 0;
  int tx_reset_request = 0;
  int tx_reset_left = 0;
  int rx_reset_request = 0;
  int rx_reset_left = 0;
  longint rx_reset_cycle = -1000;

  // ring master
  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    int ticket;
    bit take;
    logic [1:0] error_expect;
  } ring_packet_t;

  ring_packet_t ring_q[$];
  ring_packet_t ring_expect_q[$];
  bit ring_second_word = 1'b0;
  int ring_next_ticket = 1;
  bit ring_done [SLOTS];
  logic [31:0] ring_result [SLOTS];
  bit ring_error [SLOTS];
  bit ring_dropped [SLOTS];
  int ring_ready_percent = 100;
  bit ring_out_half = 1'b0;
  logic [31:0] ring_out_header;
  bit ring_prev_valid = 1'b0;
  bit ring_prev_xfer = 1'b0;
  logic [31:0] ring_prev_data;
  bit ring_prev_reset = 1'b0;
  int ring_reset_ticks = 0;
  int ring_reset_request = 0;
  int ring_reset_left = 0;
  int ring_forward_percent = 0;
  int ring_gap_percent = 0;
  int ring_forwarded = 0;
  int ring_responses = 0;
  bit core_in_long_reset = 1'b0;

  // core clock domain

  task automatic accept_write(input logic [9:0] line, input logic [31:0] serial);
    serial_line[serial] = line;
    serial_generation[serial] = core_resets;
    next_same[serial] = 0;
    if (last_write[line] != 0)
      next_same[last_write[line]] = serial;
    else
      first_write[line] = serial;
    prev_write[line] = last_write[line];
    last_write[line] = serial;
    last_write_cycle[line] = cycle;
    shadow[line] = serial;
    last_accepted_serial = serial;
    if (inject_armed) begin
      inject_serial[line] = serial;
      inject_mode[line] = inject_arm_mode;
      inject_word[line] = inject_arm_word;
      inject_armed = 1'b0;
    end

    // a write soon after a descriptor of its line can legitimately extend its wait
    for (int i = desc_expect_q.size() - 1; i >= 0; i--) begin
      if (desc_expect_q[i].accept_cycle < cycle - 16)
        break;
      if (desc_expect_q[i].data[9:0] == line)
        desc_expect_q[i].bounded = 1'b0;
    end
  endtask

  task automatic core_reset_begin();
    core_resets++;
    for (int line = 0; line < LINES; line++) begin
      shadow[line] = 0;
      first_write[line] = 0;
      last_write[line] = 0;
      prev_write[line] = 0;
      last_write_cycle[line] = -100;
      inject_serial[line] = 0;
      acked_serial[line] = 0;
    end
    rsp_q.delete();
    desc_expect_q.delete();
    inject_armed = 1'b0;
    model_acked = -1;
    drops_exact = 1'b0;
    model_drops = 0;
    model_naks = 0;
    timeouts_seen = 0;
    head_cover_cycle = -1;
    head_was_waiting = 1'b0;
  endtask

  function automatic bit host_next_ready();
    return host_q.size() > 0;
  endfunction

  task automatic generate_host();
    host_req_t request;
    int line;
    if (host_q.size() >= 2)
      return;
    case (gen_mode)
      GEN_WORKLOAD, GEN_RANDOM: begin
        if (gen_hot_percent > 0 && chance(gen_hot_percent))
          line = gen_hot_line + 4 * below(4);
        else
          line = below(LINES);
        request.write = chance(gen_write_percent);
      end
      GEN_BANK: begin
        line = gen_bank + BANKS * gen_bank_next;
        gen_bank_next = (gen_bank_next + 37) % 192;
        request.write = 1'b1;
      end
      GEN_WRITES: begin
        line = below(LINES);
        request.write = 1'b1;
      end
      default:
        return;
    endcase
    request.line = line[9:0];
    request.serial = request.write ? next_serial : 32'd0;
    if (request.write)
      next_serial++;
    request.gap = (gen_gap_percent > 0 && chance(gen_gap_percent)) ? 16'(1 + below(3)) : 16'd0;
    host_q.push_back(request);
  endtask

  task automatic generate_descriptor();
    desc_item_t item;
    int line;
    if (desc_gen_percent == 0 || desc_q.size() >= 2 || !chance(desc_gen_percent))
      return;
    if (gen_mode == GEN_BANK)
      line = gen_bank + BANKS * (chance(90) ? 192 + below(64) : below(192));
    else if (gen_hot_percent > 0 && chance(gen_hot_percent))
      line = gen_hot_line + 4 * below(4);
    else
      line = below(LINES);
    item.data = {desc_tag, line[9:0]};
    desc_tag++;
    item.after_serial = 0;
    desc_q.push_back(item);
  endtask

  task automatic check_response();
    rsp_expect_t expect_rsp;
    logic [511:0] expect_data;
    logic [511:0] other_data;
    logic [1:0] expect_error;
    if (rsp_q.size() == 0) begin
      fail("host response with no read outstanding");
      return;
    end
    expect_rsp = rsp_q.pop_front();
    expect_data = line_data(expect_rsp.serial, expect_rsp.line);
    other_data = expect_data;
    expect_error = 2'b00;
    if (expect_rsp.mode == 2'd1)
      expect_error = 2'b01;
    if (expect_rsp.mode == 2'd2) begin
      expect_error = 2'b10;
      expect_data = stored_data(expect_rsp.serial, expect_rsp.line, expect_rsp.word);
    end
    if (host_rsp_error !== expect_error)
      fail($sformatf("read of line %0d: host_rsp_error %b, expected %b", expect_rsp.line, host_rsp_error, expect_error));
    if (host_rsp_rdata !== expect_data && host_rsp_rdata !== other_data)
      fail($sformatf("read of line %0d returned serial %0d, expected serial %0d (data differs)",
                     expect_rsp.line, host_rsp_rdata[63:32], expect_rsp.serial));
    host_reads_checked++;
  endtask

  task automatic host_side(input bit in_reset);
    bit xfer;
    bit rsp_xfer;
    rsp_expect_t expect_rsp;

    // request transfer
    xfer = host_req_valid && host_req_ready;
    if (xfer && !in_reset) begin
      host_accepted++;
      if (trace)
        note($sformatf("host %s line %0d serial %0d", host_cur.write ? "write" : "read", host_cur.line, host_cur.serial));
      if (host_cur.write)
        accept_write(host_cur.line, host_cur.serial);
      else begin
        expect_rsp.line = host_cur.line;
        expect_rsp.serial = shadow[host_cur.line];
        expect_rsp.mode = 2'd0;
        expect_rsp.word = 3'd0;
        if (shadow[host_cur.line] != 0 && inject_serial[host_cur.line] == shadow[host_cur.line]) begin
          expect_rsp.mode = inject_mode[host_cur.line];
          expect_rsp.word = inject_word[host_cur.line];
        end
        rsp_q.push_back(expect_rsp);
      end
    end

    // response
    rsp_xfer = host_rsp_valid === 1'b1 && host_rsp_ready;
    if (!in_reset && rsp_prev_valid && !rsp_prev_xfer
        && (host_rsp_valid !== 1'b1 || {host_rsp_error, host_rsp_rdata} !== rsp_prev_value))
      fail("host_rsp_valid fell or its data changed before the transfer");
    if (rsp_xfer && !in_reset)
      check_response();
    rsp_prev_valid = host_rsp_valid === 1'b1 && !in_reset;
    rsp_prev_xfer = rsp_xfer;
    rsp_prev_value = {host_rsp_error, host_rsp_rdata};

    // next request
    if (!host_req_valid || (xfer && !in_reset)) begin
      if (host_wait > 0) begin
        host_wait--;
        host_req_valid <= 1'b0;
      end else if (host_q.size() > 0 && host_q[0].gap != 0) begin
        host_wait = host_q[0].gap - 1;
        host_q[0].gap = 0;
        host_req_valid <= 1'b0;
      end else if (host_q.size() > 0) begin
        host_cur = host_q.pop_front();
        host_req_valid <= 1'b1;
        host_req_write <= host_cur.write;
        host_req_line <= host_cur.line;
        host_req_wdata <= host_cur.write ? line_data(host_cur.serial, host_cur.line) : {2{noise256()}};
      end else begin
        host_req_valid <= 1'b0;
        host_req_write <= rnd() & 1;
        host_req_line <= 10'(rnd());
      end
    end
    host_rsp_ready <= chance(host_rsp_ready_percent);
  endtask

  task automatic release_descriptor();
    desc_expect_t head;
    logic [9:0] line;
    int latency;
    if (desc_expect_q.size() == 0) begin
      fail($sformatf("descriptor %h released with none waiting", desc_out_data));
      return;
    end
    head = desc_expect_q.pop_front();
    line = head.data[9:0];
    if (desc_out_data !== head.data)
      fail($sformatf("descriptor %h released, expected %h next in arrival order", desc_out_data, head.data));
    else if (head.required != 0 && acked_serial[line] < head.required)
      fail($sformatf("descriptor %h of line %0d released before serial %0d was acknowledged (acknowledged copy %0d)",
                     head.data, line, head.required, acked_serial[line]));
    if (head_cover_cycle >= 0 && head_ready_held) begin
      latency = int'(cycle - head_cover_cycle);
      bounded_releases++;
      if (latency > release_bound_worst)
        release_bound_worst = latency;
    end
    descriptors_released++;
    head_cover_cycle = -1;
    head_was_waiting = 1'b0;
  endtask

  task automatic descriptor_side(input bit in_reset);
    bit in_xfer;
    bit out_xfer;
    desc_expect_t entry;
    logic [9:0] line;
    bit covered;

    // arrival
    in_xfer = desc_in_valid && desc_in_ready;
    if (in_xfer && !in_reset) begin
      if (trace)
        note($sformatf("descriptor in %h", desc_in_data));
      if (desc_expect_q.size() >= 256)
        fail($sformatf("descriptor accepted while %0d descriptors wait", desc_expect_q.size()));
      line = desc_in_data[9:0];
      entry.data = desc_in_data;
      entry.required = (last_write_cycle[line] < cycle) ? last_write[line] : prev_write[line];
      entry.bounded = last_write_cycle[line] != cycle;
      entry.accept_cycle = cycle;
      desc_expect_q.push_back(entry);
    end

    // release
    out_xfer = desc_out_valid === 1'b1 && desc_out_ready;
    if (!in_reset && desc_prev_valid && !desc_prev_xfer && (desc_out_valid !== 1'b1 || desc_out_data !== desc_prev_data))
      fail("desc_out_valid fell or its data changed before the transfer");
    if (out_xfer && !in_reset) begin
      if (trace)
        note($sformatf("descriptor out %h", desc_out_data));
      release_descriptor();
    end
    desc_prev_valid = desc_out_valid === 1'b1 && !in_reset;
    desc_prev_xfer = out_xfer;
    desc_prev_data = desc_out_data;

    // release bound
    if (!in_reset && desc_expect_q.size() > 0) begin
      line = desc_expect_q[0].data[9:0];
      covered = desc_expect_q[0].required == 0 || acked_serial[line] >= desc_expect_q[0].required;
      if (!covered) begin
        head_was_waiting = 1'b1;
        head_cover_cycle = -1;
      end else if (head_was_waiting && head_cover_cycle < 0 && desc_expect_q[0].bounded) begin
        // a lookup waits behind host requests to its bank, so the bound starts no earlier than LOOKUP_CYCLES after arrival
        head_cover_cycle = cycle > desc_expect_q[0].accept_cycle + LOOKUP_CYCLES ? cycle : desc_expect_q[0].accept_cycle + LOOKUP_CYCLES;
        head_ready_held = desc_out_ready;
      end
      if (head_cover_cycle >= 0) begin
        // a link_rx reset flushes an acknowledgment that is still in the RX crossing
        if (!desc_out_ready || rx_reset_cycle >= head_cover_cycle - CROSSING_CYCLES)
          head_ready_held = 1'b0;
        if (head_ready_held && cycle - head_cover_cycle > 5 + CROSSING_CYCLES) begin
          fail($sformatf("descriptor %h not released %0d cycles after its acknowledgment was sent",
                         desc_expect_q[0].data, 5 + CROSSING_CYCLES));
          head_cover_cycle = -1;
          head_was_waiting = 1'b0;
        end
      end
    end

    // next descriptor
    if (!desc_in_valid || (in_xfer && !in_reset)) begin
      if (desc_q.size() > 0 && (desc_q[0].after_serial == 0 || last_accepted_serial >= desc_q[0].after_serial)) begin
        desc_in_valid <= 1'b1;
        desc_in_data <= desc_q[0].data;
        void'(desc_q.pop_front());
      end else begin
        desc_in_valid <= 1'b0;
        desc_in_data <= 48'(noise256());
      end
    end
    desc_out_ready <= chance(desc_ready_percent);
  endtask

  task automatic core_tick();
    bit in_reset;
    cycle++;
    in_reset = core_rst_n !== 1'b1;
    if (in_reset) begin
      core_reset_seen_time = $realtime;
      link_flush_time = $realtime;
      if (!core_was_reset)
        core_reset_begin();
      else if (core_reset_ticks >= 2) begin
        // the reset input is registered, so the ports close from the third cycle of the reset
        if (host_req_ready !== 1'b0)
          fail_once(0, "host_req_ready not low during core reset");
        if (desc_in_ready !== 1'b0)
          fail_once(1, "desc_in_ready not low during core reset");
        if (host_rsp_valid !== 1'b0)
          fail_once(2, "host_rsp_valid not low during core reset");
        if (desc_out_valid !== 1'b0)
          fail_once(3, "desc_out_valid not low during core reset");
      end
    end else if (core_was_reset) begin
      core_release_cycle = cycle;
      if (dut_epoch_known)
        dut_epoch = dut_epoch + 8'd1;
    end
    if (!in_reset && cycle - core_release_cycle < 240) begin
      if (host_req_ready !== 1'b0)
        fail_once(4, "host_req_ready not low during the clearing sweep");
      if (desc_in_ready !== 1'b0)
        fail_once(5, "desc_in_ready not low during the clearing sweep");
    end
    core_reset_ticks = in_reset ? core_reset_ticks + 1 : 0;
    core_was_reset = in_reset;
    if (!in_reset && (host_req_ready === 1'bx || desc_in_ready === 1'bx || host_rsp_valid === 1'bx || desc_out_valid === 1'bx))
      fail("a handshake output of the core is unknown");
    if (next_serial >= SERIALS - 4 && !case_active)
      fail("serial numbers exhausted");

    generate_host();
    generate_descriptor();
    host_side(in_reset);
    descriptor_side(in_reset);

    // reset driver
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    if (core_reset_left > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left--;
    end else
      core_rst_n <= 1'b1;
  endtask

  always @(posedge core_clk)
    core_tick();

  // mirror peer: records from link_tx

  task automatic schedule_ack(input bit repeat_ack);
    int seq;
    if (peer_lost || peer_expect == 0)
      return;
    seq = peer_expect - 1;
    if (ack_mode == ACK_NONE)
      return;
    if (ack_mode == ACK_BATCH && !repeat_ack && seq - ack_last_scheduled < ack_batch)
      return;
    if (!ack_pending)
      ack_pending_time = $realtime + ack_delay_ns + (ack_delay_random_ns > 0 ? real'(below(ack_delay_random_ns)) : 0.0);
    ack_pending = 1'b1;
    ack_pending_seq = seq;
    ack_last_scheduled = seq;
  endtask

  task automatic peer_new_epoch(input logic [7:0] epoch);
    peer_epoch = epoch;
    peer_has_epoch = 1'b1;
    peer_expect = 0;
    peer_last_seq = -1;
    peer_max_seq = -1;
    peer_lost = 1'b0;
    peer_epochs++;
    for (int line = 0; line < LINES; line++) begin
      mirror[line] = 0;
      record_serial[line] = 0;
      last_version[line] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++)
      slot_seq[slot] = -1;
    last_dirtying = 0;
    rewind_reason = 1'b0;
    ack_pending = 1'b0;
    ack_last_scheduled = -1;
    last_progress_time = $realtime;
  endtask

  task automatic accept_record(input logic [639:0] record);
    int seq;
    logic [9:0] line;
    logic [11:0] version;
    logic [31:0] serial;
    logic [31:0] dirtying;
    bit ue;
    bit ue_expected;
    logic [639:0] expected;
    int slot;

    seq = seq_of(record);
    line = record[541:532];
    version = record[553:542];
    ue = record[563];
    serial = record[63:32];

    if (record[562] !== (seq == 0))
      fail($sformatf("record %0d: start flag %b", seq, record[562]));
    if (version !== last_version[line] + 12'd1)
      fail($sformatf("record %0d of line %0d: version %0d, expected %0d", seq, line, version, last_version[line] + 12'd1));
    last_version[line] = version;

    // the data must be a write to this line accepted since the last core reset
    if (serial == 0 || serial >= next_serial || serial_line[serial] != line || serial_generation[serial] != peer_resets_mark) begin
      fail($sformatf("record %0d of line %0d carries serial %0d, which is no write to that line in this epoch", seq, line, serial));
      return;
    end
    if (serial <= record_serial[line])
      fail($sformatf("record %0d of line %0d carries serial %0d, not newer than the last record's %0d", seq, line, serial, record_serial[line]));

    // the write that made the line dirty fixes the sequence order
    dirtying = record_serial[line] == 0 ? first_write[line] : next_same[record_serial[line]];
    if (dirtying == 0 || dirtying > serial)
      fail($sformatf("record %0d of line %0d: no write made the line dirty before serial %0d", seq, line, serial));
    else if (dirtying <= last_dirtying)
      fail($sformatf("record %0d of line %0d: made dirty by serial %0d, before the previous record's %0d",
                     seq, line, dirtying, last_dirtying));
    last_dirtying = dirtying;
    record_serial[line] = serial;

    ue_expected = inject_serial[line] == serial && inject_mode[line] == 2'd2;
    if (ue !== ue_expected)
      fail($sformatf("record %0d of line %0d: uncorrectable bit %b, expected %b", seq, line, ue, ue_expected));
    if (!ue) begin
      if (record[511:0] !== line_data(serial, line))
        fail($sformatf("record %0d of line %0d: data differs from serial %0d", seq, line, serial));
      mirror[line] = serial;
    end else if (record[511:0] !== line_data(serial, line) && record[511:0] !== stored_data(serial, line, inject_word[line]))
      fail($sformatf("record %0d of line %0d: uncorrectable data is not the stored line", seq, line));

    if (case_active && case_record_next < case_record_count) begin
      expected = case_records[case_record_next];
      expected[561:554] = peer_epoch;
      expected[639:608] = expected[639:608] ^ epoch_delta[peer_epoch];
      if (record !== expected)
        fail($sformatf("directed case record %0d: got %h, expected %h", case_record_next, record[639:512], expected[639:512]));
      case_record_next++;
    end

    slot = seq % SLOTS;
    slot_seq[slot] = seq;
    slot_line[slot] = line;
    slot_serial[slot] = serial;
    slot_record[slot] = record;
    slot_first_seen[slot] = $realtime;
    peer_expect = seq + 1;
    records_new++;
    if (measure_on) begin
      if (measure_records == 0)
        measure_first = $realtime;
      measure_last = $realtime;
      measure_records++;
    end
  endtask

  task automatic peer_record(input logic [639:0] record);
    int seq;
    int slot;
    logic [639:0] old;
    seq = seq_of(record);
    if (seq > peer_max_seq)
      peer_max_seq = seq;
    if (seq == peer_expect) begin
      if ((damage_start && seq == 0) || damage_seq == seq || (damage_permille > 0 && below(1000) < damage_permille)) begin
        if (damage_seq == seq)
          damage_seq = -1;
        if (seq == 0)
          damage_start = 1'b0;
        records_damaged++;
        peer_lost = 1'b1;
        peer_nak_seq = seq;
        ack_pending = 1'b0;
        inject_q.push_back(ack_flit(KIND_NAK, peer_epoch, seq));
        return;
      end
      peer_lost = 1'b0;
      accept_record(record);
    end else if (seq < peer_expect) begin
      slot = seq % SLOTS;
      old = slot_record[slot];
      old[607] = record[607];
      if (slot_seq[slot] != seq || old !== record)
        fail($sformatf("resent record %0d differs from the first copy", seq));
      records_repeated++;
    end else if (!peer_lost)
      fail($sformatf("record %0d arrived while %0d was expected", seq, peer_expect));
  endtask

  // a resend may skip forward over records acknowledged while it runs
  task automatic report_gap(input int first_missing, input int last_missing);
    if (last_missing <= model_acked)
      records_skipped += last_missing - first_missing + 1;
    else
      fail($sformatf("records %0d to %0d were never sent", first_missing, last_missing));
  endtask

  function automatic bit epoch_pending(input logic [7:0] epoch, output int mark);
    int back;
    mark = core_resets;
    if (!dut_epoch_known)
      return 1'b1;
    back = (dut_epoch - epoch) & 8'hFF;
    mark = core_resets - back;
    return back < core_resets - peer_resets_mark;
  endfunction

  task automatic process_frame(input int count);
    logic [639:0] first;
    logic [639:0] second;
    int seq;
    int mark;
    real since;
    real first_seen;

    first = {frame_flits[2][127:0], frame_flits[1], frame_flits[0]};
    second = {frame_flits[4], frame_flits[3], frame_flits[2][255:128]};
    if (trace)
      note($sformatf("frame of %0d flits, %s idle: record %0d line %0d%s", count, frame_after_idle ? "after" : "no",
                     seq_of(first), first[541:532], count == 5 ? $sformatf(", record %0d line %0d", seq_of(second), second[541:532]) : ""));
    if (^first === 1'bx || (count == 5 && ^second === 1'bx)) begin
      fail("X or Z in a frame on link_tx_data");
      return;
    end
    if (first[606:564] != 0 || (count == 5 && second[606:564] != 0))
      fail("nonzero reserved header bits");
    if (record_crc(first) != first[639:608] || (count == 5 && record_crc(second) != second[639:608])) begin
      fail($sformatf("record %0d: CRC error on the link", seq_of(first)));
      return;
    end
    if (count == 5) begin
      frames_pair++;
      if (second[607] || second[561:554] != first[561:554] || second[562])
        fail($sformatf("second record %0d of a frame has a wrong frame-end, epoch or start bit", seq_of(second)));
      if (seq_of(second) > seq_of(first) + 1)
        report_gap(seq_of(first) + 1, seq_of(second) - 1);
      else if (seq_of(second) != seq_of(first) + 1)
        fail($sformatf("second record %0d of a frame does not follow record %0d", seq_of(second), seq_of(first)));
    end else
      frames_lone++;

    // epoch
    if (core_resets > peer_resets_mark) begin
      // a trapped start record is taken as damaged, so the mirror stays in its old epoch and asks for its own next record
      if (start_trap && first[562] && seq_of(first) == 0 && epoch_pending(first[561:554], mark)) begin
        start_trap = 1'b0;
        start_trapped = 1'b1;
        start_trap_time = $realtime;
        trap_max_seq = count == 5 ? seq_of(second) : 0;
        records_damaged++;
        inject_q.push_back(ack_flit(KIND_NAK, peer_epoch, peer_expect));
        return;
      end
      if (start_trapped && !first[562] && dut_epoch_known && first[561:554] == dut_epoch) begin
        trap_max_seq = count == 5 ? seq_of(second) : seq_of(first);
        trap_naks++;
        trap_nak_time = $realtime;
        inject_q.push_back(ack_flit(KIND_NAK, dut_epoch, 0));
        return;
      end
      if (first[562] && seq_of(first) == 0 && epoch_pending(first[561:554], mark)) begin
        if (!frame_after_idle)
          fail("first frame after a core reset follows no idle flit");
        start_trapped = 1'b0;
        start_adopt_time = $realtime;
        peer_resets_mark = mark;
        peer_new_epoch(first[561:554]);
      end else if (peer_has_epoch && first[561:554] == peer_epoch && $realtime - core_reset_seen_time < 40.0) begin
        records_stale++;
        return;
      end else begin
        fail($sformatf("record %0d of epoch %h after a core reset, before the start record of epoch %h",
                       seq_of(first), first[561:554], dut_epoch));
        return;
      end
    end else if (first[561:554] != peer_epoch) begin
      fail($sformatf("record %0d carries epoch %h, expected %h", seq_of(first), first[561:554], peer_epoch));
      return;
    end

    // continuity, and go-back-N after a NAK, a timeout or a link reset
    seq = seq_of(first);
    if ((count == 5 ? seq_of(second) : seq) > model_acked + 256)
      fail($sformatf("record %0d sent while record %0d is unacknowledged, with a log of 256", count == 5 ? seq_of(second) : seq, model_acked + 1));
    if (watch_seq >= 0 && seq <= watch_seq) begin
      watch_last_time = $realtime;
      if ($realtime > watch_after)
        watch_late++;
    end
    if (seq > peer_last_seq + 1)
      report_gap(peer_last_seq + 1, seq - 1);
    else if (seq != peer_last_seq + 1) begin
      rewinds++;
      last_rewind_time = $realtime;
      if (!frame_after_idle)
        fail($sformatf("resend from record %0d follows no idle flit", seq));
      if (seq > model_acked + 1)
        fail($sformatf("resend from record %0d, but record %0d is unacknowledged", seq, model_acked + 1));
      if (rewind_reason)
        rewind_reason = 1'b0;
      else begin
        timeouts_seen++;
        first_seen = slot_seq[(frame_acked + 1) % SLOTS] == frame_acked + 1 ? slot_first_seen[(frame_acked + 1) % SLOTS] : 0.0;
        // progress made while this frame was on the link came after the block decided to resend, and a record
        // is outstanding some cycles before it is seen
        since = frame_start_time - ((first_seen > frame_progress_time) ? first_seen : frame_progress_time) + 30.0 * core_period;
        if (since < 4096.0 * core_period)
          fail($sformatf("resend from record %0d with no NAK or reset, %0.0f cycles after progress", seq, since / core_period));
      end
    end
    peer_last_seq = count == 5 ? seq_of(second) : seq;

    peer_record(first);
    if (count == 5)
      peer_record(second);
    schedule_ack(1'b0);
  endtask

  task automatic tx_tick();
    bit valid;
    bit in_reset;
    valid = link_tx_valid === 1'b1;
    in_reset = link_tx_rst_n !== 1'b1;
    if (!in_reset && (link_tx_valid === 1'bx || link_tx_valid === 1'bz))
      fail("link_tx_valid unknown");
    if (in_reset) begin
      link_flush_time = $realtime;
      if (tx_reset_ticks >= 2 && link_tx_valid !== 1'b0)
        fail_once(8, "link_tx_valid not low during link_tx reset");
    end
    if (!in_reset && tx_prev_reset && peer_has_epoch) begin
      rewind_reason = 1'b1;
      rewind_reason_time = $realtime;
    end
    tx_reset_ticks = in_reset ? tx_reset_ticks + 1 : 0;
    tx_prev_reset = in_reset;

    if (valid) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_count = 0;
        frame_after_idle = !tx_prev_valid;
        frame_start_time = $realtime;
        frame_progress_time = last_progress_time;
        frame_acked = model_acked;
      end
      frame_flits[frame_count] = link_tx_data;
      frame_count++;
      if (frame_count == 3 && link_tx_data[95]) begin
        if (link_tx_data[255:128] !== FILLER)
          fail("three-flit frame without the filler");
        in_frame = 1'b0;
        process_frame(3);
      end else if (frame_count == 5) begin
        in_frame = 1'b0;
        process_frame(5);
      end
    end else if (in_frame) begin
      in_frame = 1'b0;
      frames_cut++;
      if ($realtime - link_flush_time > 40.0)
        fail($sformatf("link_tx_valid fell after flit %0d of a frame", frame_count));
    end
    tx_prev_valid = valid;

    if (rewind_reason && $realtime - rewind_reason_time > 2000.0 && !peer_lost)
      rewind_reason = 1'b0;

    if (tx_reset_request > 0) begin
      tx_reset_left = tx_reset_request;
      tx_reset_request = 0;
    end
    if (tx_reset_left > 0) begin
      link_tx_rst_n <= 1'b0;
      tx_reset_left--;
    end else
      link_tx_rst_n <= 1'b1;
  endtask

  always @(posedge link_tx_clk)
    tx_tick();

  // mirror peer: acknowledgments on link_rx

  task automatic account_flit(input logic [95:0] flit, input bit during_reset);
    logic [3:0] kind;
    int seq;
    int new_acked;
    int slot;
    bit good;
    kind = flit[3:0];
    seq = int'(flit[35:16]);
    acks_sent++;
    if (core_rst_n !== 1'b1 || cycle - core_release_cycle < 8 || during_reset) begin
      drops_exact = 1'b0;
      return;
    end
    good = ack_crc(flit[63:0]) == flit[95:64] && (kind == KIND_ACK || kind == KIND_NAK)
           && dut_epoch_known && flit[15:8] == dut_epoch && seq > model_acked
           && (start_trapped ? seq <= trap_max_seq : peer_has_epoch && peer_epoch == dut_epoch && seq <= peer_max_seq);
    if (!good) begin
      model_drops++;
      return;
    end
    new_acked = kind == KIND_ACK ? seq : seq - 1;
    for (int s = model_acked + 1; s <= new_acked; s++) begin
      slot = s % SLOTS;
      if (slot_seq[slot] == s && slot_serial[slot] > acked_serial[slot_line[slot]])
        acked_serial[slot_line[slot]] = slot_serial[slot];
    end
    if (new_acked > model_acked)
      last_progress_time = $realtime;
    model_acked = new_acked;
    if (kind == KIND_NAK) begin
      model_naks++;
      rewind_reason = 1'b1;
      rewind_reason_time = $realtime;
    end
  endtask

  task automatic rx_tick();
    bit in_reset;
    bit next_reset;
    logic [95:0] flit;
    logic [255:0] word;
    bit send;
    in_reset = link_rx_rst_n !== 1'b1;
    if (in_reset)
      rx_reset_cycle = cycle;
    if (rx_reset_request > 0) begin
      rx_reset_left = rx_reset_request;
      rx_reset_request = 0;
    end
    next_reset = rx_reset_left > 0;
    if (next_reset)
      rx_reset_left--;
    link_rx_rst_n <= !next_reset;
    if (!in_reset && rx_prev_reset && peer_has_epoch) begin
      rewind_reason = 1'b1;
      rewind_reason_time = $realtime;
    end
    rx_prev_reset = in_reset;

    send = 1'b0;
    // flits are taken from the second cycle after link_rx_rst_n rises
    if (!((next_reset || in_reset) && rx_hold_in_reset)) begin
      if (inject_q.size() > 0) begin
        flit = inject_q.pop_front();
        send = 1'b1;
      end else if (ack_pending && $realtime >= ack_pending_time && ack_mode != ACK_NONE) begin
        flit = ack_flit(KIND_ACK, peer_epoch, ack_pending_seq);
        ack_pending = 1'b0;
        send = 1'b1;
      end
    end
    word = noise256();
    if (send) begin
      if (trace)
        note($sformatf("link_rx kind %0d epoch %h seq %0d", flit[3:0], flit[15:8], flit[35:16]));
      account_flit(flit, next_reset);
      word[95:0] = flit;
      link_rx_valid <= 1'b1;
    end else
      link_rx_valid <= 1'b0;
    link_rx_data <= word;
  endtask

  always @(posedge link_rx_clk)
    rx_tick();

  // ring master

  task automatic ring_check_output(input logic [31:0] header, input logic [31:0] data);
    ring_packet_t expect_packet;
    int slot;
    if (ring_expect_q.size() == 0) begin
      fail($sformatf("ring packet %h %h with none expected", header, data));
      return;
    end
    expect_packet = ring_expect_q.pop_front();
    slot = expect_packet.ticket % SLOTS;
    if (!expect_packet.take) begin
      ring_forwarded++;
      if (header !== expect_packet.header || data !== expect_packet.data)
        fail($sformatf("forwarded ring packet %h %h, expected %h %h", header, data, expect_packet.header, expect_packet.data));
    end else begin
      ring_responses++;
      if (header[31:30] !== 2'd3 || header[29:16] !== expect_packet.header[29:16] || header[14:0] !== 15'd0)
        fail($sformatf("ring response header %h to request %h", header, expect_packet.header));
      if (expect_packet.error_expect != 2'd2 && header[15] !== expect_packet.error_expect[0])
        fail($sformatf("ring response %h: error bit %b, expected %b", header, header[15], expect_packet.error_expect[0]));
      if (expect_packet.header[31:30] == 2'd2 && header[15] === 1'b0 && data !== expect_packet.data)
        fail($sformatf("ring write response carries %h, written %h", data, expect_packet.data));
      ring_result[slot] = data;
      ring_error[slot] = header[15];
    end
    ring_done[slot] = 1'b1;
  endtask

  task automatic ring_tick();
    bit in_reset;
    bit in_xfer;
    bit out_xfer;
    ring_packet_t packet;
    in_reset = ring_rst_n !== 1'b1;
    if (ring_reset_request > 0) begin
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end
    if (ring_reset_left > 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left--;
    end else
      ring_rst_n <= 1'b1;
    if (!in_reset && (ring_in_ready === 1'bx || ring_out_valid === 1'bx))
      fail("ring_in_ready or ring_out_valid unknown");

    if (in_reset && ring_reset_ticks >= 2) begin
      if (ring_in_ready !== 1'b0)
        fail_once(6, "ring_in_ready not low during ring reset");
      if (ring_out_valid !== 1'b0)
        fail_once(7, "ring_out_valid not low during ring reset");
    end

    // input side
    in_xfer = ring_in_valid && ring_in_ready === 1'b1;
    if (in_reset) begin
      // a packet in progress is dropped, and so is every response still owed
      if (ring_second_word && ring_q.size() > 0) begin
        packet = ring_q.pop_front();
        ring_dropped[packet.ticket % SLOTS] = 1'b1;
        ring_done[packet.ticket % SLOTS] = 1'b1;
      end
      ring_second_word = 1'b0;
      while (ring_expect_q.size() > 0) begin
        packet = ring_expect_q.pop_front();
        ring_dropped[packet.ticket % SLOTS] = 1'b1;
        ring_done[packet.ticket % SLOTS] = 1'b1;
      end
      ring_out_half = 1'b0;
    end else if (in_xfer) begin
      if (!ring_second_word)
        ring_second_word = 1'b1;
      else begin
        packet = ring_q.pop_front();
        ring_second_word = 1'b0;
        if (core_in_long_reset && packet.take && packet.error_expect == 2'd0)
          packet.error_expect = 2'd1;
        ring_expect_q.push_back(packet);
      end
    end

    // output side
    out_xfer = ring_out_valid === 1'b1 && ring_out_ready;
    if (!in_reset && !ring_prev_reset && ring_prev_valid && !ring_prev_xfer
        && (ring_out_valid !== 1'b1 || ring_out_data !== ring_prev_data))
      fail("ring_out_valid fell or its data changed before the transfer");
    if (out_xfer && !in_reset) begin
      if (!ring_out_half) begin
        ring_out_header = ring_out_data;
        ring_out_half = 1'b1;
      end else begin
        ring_out_half = 1'b0;
        ring_check_output(ring_out_header, ring_out_data);
      end
    end
    ring_prev_valid = ring_out_valid === 1'b1;
    ring_prev_xfer = out_xfer;
    ring_prev_data = ring_out_data;
    ring_reset_ticks = in_reset ? ring_reset_ticks + 1 : 0;
    ring_prev_reset = in_reset;

    // forwarding traffic of other nodes
    if (ring_forward_percent > 0 && ring_q.size() < 2 && chance(ring_forward_percent)) begin
      packet.header = rnd();
      if (packet.header[29:24] == NODE && packet.header[31:30] inside {2'd1, 2'd2})
        packet.header[29:24] = NODE + 6'd1;
      packet.data = rnd();
      packet.ticket = ring_next_ticket++;
      packet.take = 1'b0;
      packet.error_expect = 2'd0;
      ring_done[packet.ticket % SLOTS] = 1'b0;
      ring_q.push_back(packet);
    end

    // drive
    if (ring_q.size() > 0 && ring_second_word && ring_gap_percent > 0 && chance(ring_gap_percent)) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= rnd();
    end else if (ring_q.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_second_word ? ring_q[0].data : ring_q[0].header;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= rnd();
    end
    ring_out_ready <= chance(ring_ready_percent);

  endtask

  always @(posedge ring_clk)
    ring_tick();

  // sequencer tasks

  task automatic core_wait(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_post(input logic [31:0] header, input logic [31:0] data, input bit take,
                           input logic [1:0] error_expect, output int ticket);
    ring_packet_t packet;
    packet.header = header;
    packet.data = data;
    packet.ticket = ring_next_ticket++;
    packet.take = take;
    packet.error_expect = error_expect;
    ticket = packet.ticket;
    ring_done[ticket % SLOTS] = 1'b0;
    ring_dropped[ticket % SLOTS] = 1'b0;
    ring_q.push_back(packet);
  endtask

  task automatic ring_finish(input int ticket, input string what);
    int waited;
    waited = 0;
    while (!ring_done[ticket % SLOTS]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000 && ring_ready_percent > 0) begin
        fail($sformatf("no ring response to %s", what));
        return;
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            input logic [1:0] error_expect, output logic [31:0] result, output bit error);
    int ticket;
    ring_post({write ? 2'd2 : 2'd1, NODE, address, 16'h0000}, value, 1'b1, error_expect, ticket);
    ring_finish(ticket, $sformatf("register %h", address));
    result = ring_result[ticket % SLOTS];
    error = ring_error[ticket % SLOTS];
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, 32'h0, 2'd0, value, error);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit error;
    reg_access(1'b1, address, value, 2'd0, result, error);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] result;
    reg_read(address, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, result, value, mask));
  endtask

  task automatic host_write(input int line, input int gap);
    host_req_t request;
    request.write = 1'b1;
    request.line = line[9:0];
    request.serial = next_serial++;
    request.gap = gap[15:0];
    host_q.push_back(request);
  endtask

  task automatic host_read(input int line, input int gap);
    host_req_t request;
    request.write = 1'b0;
    request.line = line[9:0];
    request.serial = 0;
    request.gap = gap[15:0];
    host_q.push_back(request);
  endtask

  task automatic send_descriptor(input int line, input bit after_last_write);
    desc_item_t item;
    item.data = {desc_tag, line[9:0]};
    desc_tag++;
    item.after_serial = after_last_write ? next_serial - 1 : 32'd0;
    desc_q.push_back(item);
  endtask

  task automatic host_drain(input bit with_descriptors = 1'b1);
    int waited;
    waited = 0;
    while (host_q.size() > 0 || host_req_valid || rsp_q.size() > 0 || (with_descriptors && (desc_q.size() > 0 || desc_in_valid))) begin
      @(posedge core_clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("host or descriptor port stalled: %0d requests, %0d responses, %0d descriptors left",
                       host_q.size(), rsp_q.size(), desc_q.size()));
        return;
      end
    end
  endtask

  function automatic bit epoch_current();
    return peer_has_epoch && core_resets == peer_resets_mark;
  endfunction

  function automatic int expected_next_seq();
    return epoch_current() ? peer_expect : 0;
  endfunction

  // waits until every record built has arrived and been acknowledged
  task automatic link_settle(input int limit_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      waited++;
      if (link_tx_valid === 1'b1 || in_frame || inject_q.size() > 0 || ack_pending || peer_lost
          || (ack_mode != ACK_NONE && epoch_current() && model_acked != peer_expect - 1))
        quiet = 0;
      else
        quiet++;
      if (waited > limit_cycles) begin
        fail($sformatf("link did not settle: expecting %0d, acknowledged %0d", peer_expect, model_acked));
        return;
      end
    end
  endtask

  task automatic quiesce();
    logic [31:0] next_seq;
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
    host_rsp_ready_percent = 100;
    desc_ready_percent = 100;
    ring_forward_percent = 0;
    ring_ready_percent = 100;
    damage_permille = 0;
    ack_mode = ACK_PROMPT;
    ack_delay_ns = 0.0;
    ack_delay_random_ns = 0;
    host_drain();
    schedule_ack(1'b1);
    for (int attempt = 0; attempt < 6; attempt++) begin
      link_settle(12000);
      reg_read(REG_NEXT_SEQ, next_seq);
      if (int'(next_seq[19:0]) == expected_next_seq())
        break;
      if (attempt == 5)
        fail($sformatf("NEXT_SEQ %0d, but %0d records arrived", next_seq[19:0], expected_next_seq()));
    end
    core_wait(40);
  endtask

  task automatic final_checks();
    int differ;
    logic [31:0] value;
    quiesce();
    differ = 0;
    for (int line = 0; line < LINES; line++) begin
      if (core_resets > peer_resets_mark) begin
        if (shadow[line] != 0)
          differ++;
      end else if (mirror[line] != shadow[line] && !(inject_serial[line] == shadow[line] && inject_mode[line] == 2'd2)) begin
        if (differ < 5)
          fail($sformatf("line %0d: mirror holds serial %0d, host wrote serial %0d last", line, mirror[line], shadow[line]));
        differ++;
      end
    end
    if (differ > 0)
      fail($sformatf("%0d lines differ between the mirror and the host's writes", differ));
    if (desc_expect_q.size() != 0)
      fail($sformatf("%0d descriptors never released, first %h", desc_expect_q.size(), desc_expect_q[0].data));
    if (ring_expect_q.size() != 0 || ring_q.size() != 0)
      fail("ring packets left without an answer");
    if (peer_has_epoch && core_resets == peer_resets_mark) begin
      expect_reg(REG_NEXT_SEQ, 32'hFFFFF, peer_expect, "next sequence at the end");
      expect_reg(REG_ACKED_SEQ, 32'hFFFFF, peer_expect - 1, "acknowledged sequence at the end");
      expect_reg(REG_STATUS, 32'hD, 32'h1, "status at the end");
      if (peer_expect > 0)
        expect_reg(REG_STATUS, 32'h2, 32'h2, "start acknowledged");
      expect_reg(REG_EPOCH, 32'hFF, peer_epoch, "epoch");
    end
    note($sformatf("records %0d new, %0d duplicate, %0d skipped, %0d damaged, %0d stale; frames %0d pairs, %0d lone, %0d cut; rewinds %0d, timeouts %0d",
                   records_new, records_repeated, records_skipped, records_damaged, records_stale, frames_pair, frames_lone, frames_cut,
                   rewinds, timeouts_seen));
    note($sformatf("host %0d accepted, %0d reads checked; descriptors %0d released (%0d bounded, worst %0d cycles); ring %0d responses, %0d forwarded",
                   host_accepted, host_reads_checked, descriptors_released, bounded_releases, release_bound_worst,
                   ring_responses, ring_forwarded));
  endtask

  // resets

  task automatic reset_core(input int cycles);
    core_reset_request = cycles;
    @(posedge core_clk);
    while (core_reset_left > 0 || core_reset_request > 0)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (host_req_ready !== 1'b1 || core_rst_n !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400 && host_q.size() + rsp_q.size() == 0 && !host_req_valid) begin
        // ready may stay low with nothing to take, so probe with a read
        host_read(0, 0);
      end
      if (waited > 2000) begin
        fail("host_req_ready never rose after the core reset");
        return;
      end
    end
  endtask

  task automatic power_up();
    logic [31:0] value;
    core_reset_request = 40;
    tx_reset_request = 6;
    rx_reset_request = 6;
    ring_reset_request = 6;
    clocks_on = 1'b1;
    @(posedge core_clk);
    while (core_reset_left > 0)
      @(posedge core_clk);
    ring_wait(8);
    rx_hold_in_reset = 1'b1;
    reg_read(REG_EPOCH, value);
    if (^value[7:0] === 1'bx) begin
      fail("EPOCH is unknown after power-up; it has no reset, so run from a random two-state start");
      finish_run();
    end
    dut_epoch = value[7:0];
    dut_epoch_known = 1'b1;
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h4D434345, "ID");
    expect_reg(REG_CONTROL, 32'h1, 32'h1, "stream enable after reset");
    wait_sweep();
    expect_reg(REG_STATUS, 32'hF, 32'h1, "status after the sweep");
    expect_reg(REG_NEXT_SEQ, 32'hFFFFF, 32'h0, "next sequence after reset");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, 32'hFFFFF, "acknowledged sequence after reset");
    note($sformatf("epoch %h after power-up", dut_epoch));
  endtask

  task automatic clear_counters();
    reg_write(REG_ACK_DROPS, 0);
    reg_write(REG_NAKS, 0);
    reg_write(REG_TIMEOUTS, 0);
    reg_write(REG_CORRECTED, 0);
    reg_write(REG_UNCORRECTABLE, 0);
    reg_write(REG_UE_LINE, 0);
    model_drops = 0;
    model_naks = 0;
    timeouts_seen = 0;
    drops_exact = 1'b1;
  endtask

  task automatic expect_counters(input string what);
    if (drops_exact)
      expect_reg(REG_ACK_DROPS, 32'hFFFF, model_drops, {what, ": ACK_DROPS"});
    expect_reg(REG_NAKS, 32'hFFFF, model_naks, {what, ": NAKS"});
    expect_reg(REG_TIMEOUTS, 32'hFFFF, timeouts_seen, {what, ": TIMEOUTS"});
  endtask

  // tests

  function automatic real test_watchdog_us(input string name);
    case (name)
      "release": return 140.0;
      "ecc": return 200.0;
      "aging": return 2400.0;
      "replay", "core_reset": return 90.0;
      default: return 60.0;
    endcase
  endfunction

  // returns in the link_tx cycle that carried flit number k of a frame
  task automatic wait_flit(input int k);
    while (!(in_frame && frame_count == 1))
      @(posedge link_tx_clk);
    while (frame_count != k)
      @(posedge link_tx_clk);
  endtask

  task automatic wait_records(input int count, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (peer_max_seq + 1 < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: only %0d of %0d records arrived", what, peer_max_seq + 1, count));
        return;
      end
    end
  endtask

  task automatic wait_released(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (desc_expect_q.size() > 0 || desc_q.size() > 0 || desc_in_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: %0d descriptors still waiting after %0d cycles", what, desc_expect_q.size(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_rewind(input int rewinds_before, input string what);
    for (int waited = 0; waited < 4096 + 800 && rewinds == rewinds_before; waited++)
      core_wait(1);
    if (rewinds == rewinds_before)
      fail($sformatf("%s: no resend 4,096 cycles after the last acknowledgment", what));
  endtask

  // a resend reads the log ahead of the link, so records already read may still leave after an ACK
  localparam int RESEND_AFTER_ACK = 64;

  // a timeout resend leaves within this many cycles of 4,096 after the record was first seen
  localparam int TIMEOUT_SLACK = 64;

  task automatic expect_timeout_span(input real from_time, input real to_time, input string what);
    real span;
    span = (to_time - from_time) / core_period;
    note($sformatf("%s: resent %0.0f cycles after it was first seen", what, span));
    if (span < 4096.0 - 30.0 || span > 4096.0 + TIMEOUT_SLACK)
      fail($sformatf("%s: resent %0.0f cycles after it was first seen, not 4,096", what, span));
  endtask

  task automatic wait_link_valid(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (link_tx_valid !== 1'b1) begin
      @(posedge link_tx_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: link_tx_valid stayed low", what));
        return;
      end
    end
  endtask

  task automatic send_flit_now(input logic [95:0] flit);
    inject_q.push_back(flit);
    while (inject_q.size() > 0)
      @(posedge link_rx_clk);
  endtask

  // a descriptor of a clean line that is not in flight leaves as soon as its lookup is done
  localparam int PROMPT_RELEASE_CYCLES = 12;

  task automatic expect_prompt_release(input int line, input string what);
    longint released;
    longint start_cycle;
    released = descriptors_released;
    send_descriptor(line, 1'b0);
    while (desc_q.size() > 0 || desc_in_valid !== 1'b1 || desc_in_ready !== 1'b1)
      core_wait(1);
    start_cycle = cycle;
    while (descriptors_released == released && cycle - start_cycle < 200)
      core_wait(1);
    if (cycle - start_cycle > PROMPT_RELEASE_CYCLES)
      fail($sformatf("%s: descriptor of a clean line left %0d cycles after it was taken", what, cycle - start_cycle));
  endtask

  task automatic expect_waiting(input int count, input string what);
    if (desc_expect_q.size() != count)
      fail($sformatf("%s: %0d descriptors waiting, expected %0d", what, desc_expect_q.size(), count));
  endtask

  task automatic report_throughput(input string figure);
    real per_line;
    if (measure_records < 2) begin
      fail($sformatf("%s: too few records to measure", figure));
      return;
    end
    per_line = (measure_last - measure_first) / core_period / real'(measure_records - 1);
    $display("FIGURE %s %0.3f", figure, per_line);
  endtask

  function automatic real measured_per_line();
    return (measure_last - measure_first) / core_period / real'(measure_records - 1);
  endfunction

  task automatic start_measure();
    measure_records = 0;
    measure_on = 1'b1;
  endtask

  // sustained traffic, every line kept dirty
  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    real accesses;
    logic [31:0] value;
    gen_write_percent = 85;
    desc_gen_percent = 25;
    ring_forward_percent = 5;
    gen_mode = GEN_WORKLOAD;
    start_measure();
    start_cycle = cycle;
    start_accepted = host_accepted;
    for (int i = 0; i < 8; i++) begin
      core_wait(2000);
      reg_read(REG_RECORDS, value);
    end
    accesses = real'(host_accepted - start_accepted) / real'(cycle - start_cycle);
    quiesce();
    measure_on = 1'b0;
    report_throughput("cycles_per_line");
    $display("FIGURE host_accesses_per_cycle %0.3f", accesses);
    expect_reg(REG_RECORDS, 32'hFFFF, peer_expect & 16'hFFFF, "records built");
  endtask

  // random mixed traffic with back-pressure on every port
  task automatic test_random();
    int ticket;
    gen_write_percent = 60;
    gen_hot_percent = 30;
    gen_gap_percent = 15;
    desc_gen_percent = 15;
    host_rsp_ready_percent = 70;
    desc_ready_percent = 60;
    ring_ready_percent = 60;
    ring_forward_percent = 20;
    ack_delay_random_ns = 300;
    damage_permille = 4;
    gen_mode = GEN_RANDOM;
    for (int phase = 0; phase < 24; phase++) begin
      core_wait(1200);
      expect_reg(REG_ID, 32'hFFFFFFFF, 32'h4D434345, "ID under traffic");
      case (phase % 8)
        1: begin
          host_rsp_ready_percent = 0;
          core_wait(400);
          host_rsp_ready_percent = 70;
        end
        2: begin
          desc_ready_percent = 0;
          core_wait(600);
          desc_ready_percent = 60;
        end
        3: begin
          ring_ready_percent = 0;
          for (int i = 0; i < 3; i++)
            ring_post({2'd1, NODE, REG_EPOCH, 16'h0}, 32'h0, 1'b1, 2'd0, ticket);
          ring_wait(40);
          ring_ready_percent = 60;
        end
        4: begin
          inject_q.push_back(ack_flit(KIND_ACK, peer_epoch, peer_expect - 1) ^ (96'd1 << 70));
          inject_q.push_back(ack_flit(KIND_ACK, peer_epoch - 8'd1, peer_expect - 1));
        end
        5: begin
          gen_mode = GEN_WRITES;
          core_wait(800);
          gen_mode = GEN_RANDOM;
        end
        6: begin
          ack_mode = ACK_BATCH;
          ack_batch = 9;
          core_wait(800);
          ack_mode = ACK_PROMPT;
        end
        default: ;
      endcase
    end
  endtask

  // a hot line, the race with the streamer, and one busy bank
  task automatic test_hotline();
    longint start_cycle;
    longint start_accepted;
    real rate;
    int line;

    step("hot line rewritten every cycle");
    host_write(77, 0);
    host_drain();
    start_cycle = cycle;
    start_accepted = host_accepted;
    for (int i = 0; i < 3000; i++)
      host_write(77, 0);
    host_drain();
    rate = real'(host_accepted - start_accepted) / real'(cycle - start_cycle);
    $display("FIGURE hot_line_accesses_per_cycle %0.3f", rate);
    // the streamer's read of the bank may hold one request in five
    if (rate < 0.75)
      fail($sformatf("hot line taken at %0.3f writes per cycle", rate));
    for (int i = 0; i < 1000; i++) begin
      host_write(77, 0);
      host_read(77, 0);
    end
    host_drain();
    link_settle(8000);

    step("a second write to a line in each cycle around the streamer's read");
    for (int gap = 0; gap < 16; gap++) begin
      line = 128 + 9 * gap;
      host_write(line, 0);
      host_write(line, gap);
      send_descriptor(line, 1'b1);
      host_read(line, 0);
      host_drain();
      link_settle(4000);
      if (mirror[line] != shadow[line])
        fail($sformatf("race at gap %0d: mirror of line %0d holds serial %0d, last write %0d", gap, line, mirror[line], shadow[line]));
    end

    step("a rewrite and a lookup of a line in the cycles around the streamer's read");
    for (int gap = 0; gap < 10; gap++) begin
      host_write(8, 0);
      host_write(8, gap);
      send_descriptor(8, 1'b1);
      host_drain();
      link_settle(4000);
      wait_released(100, "descriptor of line 8 behind its rewrite");
      if (mirror[8] != shadow[8])
        fail($sformatf("lookup at gap %0d: mirror of line 8 holds serial %0d, last write %0d", gap, mirror[8], shadow[8]));
      expect_prompt_release(8, "line 8 acknowledged");
    end
    gen_mode = GEN_WRITES;
    gen_gap_percent = 50;
    for (int gap = 0; gap < 16; gap++) begin
      line = 700 + 5 * gap;
      host_write(line, 0);
      host_write(line, gap);
      core_wait(30);
    end
    gen_mode = GEN_NONE;
    gen_gap_percent = 0;
    host_drain();
    link_settle(20000);

    step("writes to clean lines of bank 0 with a lookup every cycle to the same bank");
    gen_bank = 0;
    gen_bank_next = 0;
    desc_gen_percent = 100;
    start_measure();
    gen_mode = GEN_BANK;
    core_wait(1500);
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
    host_drain();
    link_settle(20000);
    measure_on = 1'b0;
    report_throughput("bank_cycles_per_line");
    if (measure_records > 1 && measured_per_line() > 5.05)
      fail($sformatf("streamer slowed to %0.3f cycles per record by host writes and lookups to its bank", measured_per_line()));
  endtask

  // NAK, replay, dropped acknowledgments, timeout and a full log
  task automatic test_replay();
    int seq;
    int base;
    int records_before;
    int rewinds_before;
    int serial;
    bit saw_resend;
    real ack_time;
    logic [31:0] value;
    logic [95:0] flit;

    clear_counters();

    step("NAK of the first and the second record of a frame, and of a resend");
    gen_mode = GEN_WRITES;
    gen_gap_percent = 60;
    for (int k = 0; k < 6; k++) begin
      core_wait(300);
      damage_seq = peer_expect + 4 + k;
      while (damage_seq >= 0)
        core_wait(1);
      if (k == 5) begin
        damage_seq = peer_nak_seq;
        while (damage_seq >= 0)
          core_wait(1);
      end
    end
    gen_mode = GEN_NONE;
    gen_gap_percent = 0;
    quiesce();
    expect_counters("after NAKs");

    step("acknowledgments that must be dropped");
    ack_mode = ACK_NONE;
    host_write(300, 0);
    send_descriptor(300, 1'b1);
    host_drain();
    link_settle(3000);
    seq = peer_expect - 1;
    flit = ack_flit(KIND_ACK, peer_epoch, seq);
    inject_q.push_back(flit ^ (96'd1 << 0));
    inject_q.push_back(flit ^ (96'd1 << 12));
    inject_q.push_back(flit ^ (96'd1 << 20));
    inject_q.push_back(flit ^ (96'd1 << 70));
    inject_q.push_back(flit ^ (96'd1 << 95));
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch - 8'd1, seq));
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch + 8'd1, seq));
    inject_q.push_back(ack_flit(4'd3, peer_epoch, seq));
    inject_q.push_back(ack_flit(4'd0, peer_epoch, seq));
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch, seq + 7));
    core_wait(300);
    expect_waiting(1, "after dropped acknowledgments");
    expect_reg(REG_ACK_DROPS, 32'hFFFF, model_drops, "dropped acknowledgments");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, seq - 1, "acknowledged sequence after dropped acknowledgments");

    step("the later NAK and ACK still work, and reserved bits are not read");
    inject_q.push_back(ack_flit(KIND_NAK, peer_epoch, seq));
    core_wait(300);
    expect_waiting(1, "after a NAK");
    flit = ack_flit(KIND_ACK, peer_epoch, seq);
    flit[63:36] = 28'h5A5A5A5;
    flit[7:4] = 4'hF;
    flit[95:64] = ack_crc(flit[63:0]);
    inject_q.push_back(flit);
    core_wait(100);
    wait_released(300, "ACK after dropped ones");
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch, seq));
    core_wait(100);
    expect_counters("after dropped acknowledgments");

    step("every acknowledgment withheld: the timeout resends");
    rewinds_before = rewinds;
    host_write(301, 0);
    host_write(305, 0);
    send_descriptor(305, 1'b1);
    host_drain();
    for (int waited = 0; waited < 4096 + 800 && rewinds == rewinds_before; waited++)
      core_wait(1);
    if (rewinds == rewinds_before)
      fail("no resend 4,096 cycles after the last acknowledgment");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();
    expect_counters("after a timeout");

    step("delayed acknowledgments");
    ack_delay_ns = 1500.0;
    gen_mode = GEN_RANDOM;
    gen_write_percent = 70;
    desc_gen_percent = 10;
    core_wait(3000);
    quiesce();

    step("a full log, then batched acknowledgments");
    ack_mode = ACK_NONE;
    base = model_acked;
    for (int i = 0; i < 300; i++) begin
      host_write(i * 3 + 1, 0);
      if (i % 15 == 0)
        send_descriptor(i * 3 + 1, 1'b1);
    end
    host_drain();
    wait_records(base + 1 + 256, 3000, "full log");
    core_wait(300);
    if (peer_max_seq != base + 256)
      fail($sformatf("%0d records outstanding with a log of 256", peer_max_seq - base));
    expect_reg(REG_STATUS, 32'h4, 32'h4, "log full");
    for (int i = 0; i < 40; i++)
      host_write(i * 3 + 1, 0);
    host_drain();
    while (model_acked < peer_expect - 1) begin
      seq = model_acked + 37 < peer_expect - 1 ? model_acked + 37 : peer_expect - 1;
      inject_q.push_back(ack_flit(KIND_ACK, peer_epoch, seq));
      core_wait(60);
    end
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();

    step("an ACK in the middle of a resend after a timeout");
    ack_mode = ACK_NONE;
    base = model_acked;
    rewinds_before = rewinds;
    for (int i = 0; i < 4; i++)
      host_write(i, 0);
    send_descriptor(3, 1'b1);
    host_drain();
    wait_records(base + 5, 2000, "four records before a resend");
    core_wait(100);
    wait_link_valid(4096 * 2, "resend of four records");
    watch_after = 1.0e12;
    watch_late = 0;
    watch_seq = base + 3;
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, base + 3));
    ack_time = $realtime;
    watch_after = ack_time + RESEND_AFTER_ACK * core_period;
    wait_rewind(rewinds_before, "four records");
    core_wait(300);
    expect_waiting(1, "ACK in the middle of a resend");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();
    note($sformatf("last record at or before the ACK sent %0.0f cycles after it", (watch_last_time - ack_time) / core_period));
    watch_seq = -1;
    if (watch_late > 0)
      fail($sformatf("%0d frames resent records already acknowledged, %0d cycles after the ACK", watch_late, RESEND_AFTER_ACK));

    step("an ACK in the middle of a resend of a full log, with new records waiting");
    ack_mode = ACK_NONE;
    base = model_acked;
    rewinds_before = rewinds;
    for (int i = 0; i < 300; i++)
      host_write(i * 3 + 2, 0);
    host_drain();
    wait_records(base + 1 + 256, 3000, "full log before a resend");
    core_wait(100);
    wait_link_valid(4096 * 2, "resend of a full log");
    watch_after = 1.0e12;
    watch_late = 0;
    watch_seq = base + 100;
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, base + 100));
    ack_time = $realtime;
    watch_after = ack_time + RESEND_AFTER_ACK * core_period;
    core_wait(1500);
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();
    watch_seq = -1;
    note($sformatf("last record at or before the ACK sent %0.0f cycles after it", (watch_last_time - ack_time) / core_period));
    if (watch_late > 0)
      fail($sformatf("%0d frames resent records already acknowledged, %0d cycles after the ACK", watch_late, RESEND_AFTER_ACK));

    step("log entries reused after one cumulative ACK");
    ack_mode = ACK_NONE;
    base = model_acked;
    for (int i = 0; i < 200 && peer_max_seq < base + 256; i++) begin
      host_write(20, 0);
      host_write(22, 0);
      host_drain();
      seq = peer_max_seq;
      for (int waited = 0; waited < 200 && peer_max_seq < seq + 2 && peer_max_seq < base + 256; waited++)
        core_wait(1);
    end
    if (peer_max_seq != base + 256)
      fail($sformatf("%0d records from lines 20 and 22 outstanding, expected 256", peer_max_seq - base));
    host_write(20, 0);
    host_drain();
    core_wait(100);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "log full with line 20 queued");
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch, base + 256));
    host_write(22, 0);
    serial = next_serial - 1;
    send_descriptor(22, 1'b1);
    host_drain();
    core_wait(300);
    expect_waiting(1, "descriptor of line 22 after one cumulative ACK");
    seq = -1;
    for (int s = base + 257; s <= peer_max_seq; s++)
      if (slot_seq[s % SLOTS] == s && slot_serial[s % SLOTS] == serial)
        seq = s;
    if (seq < base + 257)
      fail($sformatf("the rewrite of line 22 after one cumulative ACK left with sequence %0d", seq - base - 1));
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    wait_released(400, "descriptor of line 22 once its record is acknowledged");
    quiesce();

    step("resend in progress");
    ack_mode = ACK_NONE;
    base = model_acked;
    for (int i = 0; i < 200; i++)
      host_write(i * 5 + 2, 0);
    host_drain();
    wait_records(base + 1 + 200, 3000, "records before a long resend");
    core_wait(50);
    inject_q.push_back(ack_flit(KIND_NAK, peer_epoch, base + 1));
    saw_resend = 1'b0;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_STATUS, value);
      if (value[3])
        saw_resend = 1'b1;
    end
    if (!saw_resend)
      fail("STATUS never showed a resend in progress during a resend of 200 records");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();
    expect_counters("at the end");
  endtask

  // core resets
  task automatic test_core_reset();
    logic [7:0] epoch_one;
    logic [7:0] epoch_zero;
    int rewinds_before;
    int repeated_before;
    logic [31:0] value;
    logic [31:0] result;
    bit error;

    step("in mid-traffic with acknowledgments in flight");
    for (int i = 0; i < 3; i++) begin
      gen_write_percent = 70;
      desc_gen_percent = 10;
      ack_delay_ns = 300.0;
      gen_mode = GEN_RANDOM;
      core_wait(1500 + 137 * i);
      reset_core(24 + i);
      core_wait(900);
    end
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
    quiesce();

    step("requests held through the reset are taken after the sweep");
    host_write(9, 0);
    host_drain();
    core_reset_request = 24;
    core_wait(2);
    host_read(9, 0);
    host_write(9, 0);
    host_read(9, 0);
    send_descriptor(9, 1'b0);
    host_drain();
    quiesce();

    step("an access over the ring while the core is in reset");
    core_reset_request = 160;
    core_wait(40);
    core_in_long_reset = 1'b1;
    reg_access(1'b0, REG_ID, 32'h0, 2'd1, result, error);
    reg_access(1'b1, REG_CONTROL, 32'h0, 2'd1, result, error);
    core_in_long_reset = 1'b0;
    while (core_rst_n !== 1'b1)
      core_wait(1);
    wait_sweep();
    expect_reg(REG_CONTROL, 32'h1, 32'h1, "stream enable after a write during reset");

    step("a damaged start record is NAKed in the new epoch");
    damage_start = 1'b1;
    host_write(700, 0);
    send_descriptor(700, 1'b1);
    host_drain();
    quiesce();
    if (damage_start)
      fail("no start record to damage");
    expect_counters("start record NAKed");

    step("the only ACK of a lone start record damaged: the timeout resends it");
    reset_core(24);
    wait_sweep();
    clear_counters();
    ack_mode = ACK_NONE;
    rewinds_before = rewinds;
    host_write(701, 0);
    send_descriptor(701, 1'b1);
    host_drain();
    wait_records(1, 2000, "lone start record");
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, 0) ^ (96'd1 << 64));
    core_wait(200);
    expect_reg(REG_ACK_DROPS, 32'hFFFF, model_drops, "ACK of the start record with a bad CRC");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, 32'hFFFFF, "ACK of the start record with a bad CRC");
    expect_waiting(1, "ACK of the start record with a bad CRC");
    wait_rewind(rewinds_before, "start record");
    if (rewinds != rewinds_before)
      expect_timeout_span(slot_first_seen[0], last_rewind_time, "lone start record");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();
    expect_counters("start record resent after the timeout");

    step("two core resets, then stale acknowledgments of the older epochs");
    epoch_zero = peer_epoch;
    reset_core(24);
    wait_sweep();
    host_write(702, 0);
    host_drain();
    quiesce();
    epoch_one = peer_epoch;
    if (epoch_one != epoch_zero + 8'd1)
      fail($sformatf("epoch %h after a reset from epoch %h", epoch_one, epoch_zero));
    reset_core(24);
    wait_sweep();
    ack_mode = ACK_NONE;
    host_write(703, 0);
    send_descriptor(703, 1'b1);
    host_drain();
    link_settle(3000);
    clear_counters();
    inject_q.push_back(ack_flit(KIND_ACK, epoch_one, 0));
    inject_q.push_back(ack_flit(KIND_ACK, epoch_zero, 0));
    inject_q.push_back(ack_flit(KIND_NAK, epoch_one, 0));
    inject_q.push_back(ack_flit(KIND_ACK, epoch_one, 1));
    core_wait(2000);
    expect_waiting(1, "after stale acknowledgments");
    expect_counters("stale acknowledgments");
    expect_reg(REG_STATUS, 32'h2, 32'h0, "start not yet acknowledged");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, 32'hFFFFF, "acknowledged sequence after stale acknowledgments");
    expect_reg(REG_EPOCH, 32'hFF, epoch_zero + 8'd2, "epoch two core resets on");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    wait_released(400, "ACK of the start record");
    quiesce();
    expect_reg(REG_STATUS, 32'h2, 32'h2, "start acknowledged");

    step("an ACK with a sequence bit flipped and the CRC of the ACK before it");
    reset_core(24);
    wait_sweep();
    clear_counters();
    ack_mode = ACK_NONE;
    rewinds_before = rewinds;
    host_write(0, 0);
    host_write(1, 0);
    send_descriptor(1, 1'b1);
    host_drain();
    wait_records(2, 2000, "records 0 and 1");
    core_wait(50);
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, 0) ^ (96'd1 << 16));
    core_wait(200);
    expect_reg(REG_ACK_DROPS, 32'hFFFF, model_drops, "ACK 0 read as ACK 1");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, 32'hFFFFF, "ACK 0 read as ACK 1");
    expect_waiting(1, "ACK 0 read as ACK 1");
    wait_rewind(rewinds_before, "records 0 and 1");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    wait_released(400, "descriptor after an intact ACK 1");
    quiesce();
    expect_counters("ACK 0 read as ACK 1");

    step("a damaged start record answered with a NAK of the old epoch");
    reset_core(24);
    wait_sweep();
    clear_counters();
    start_trap = 1'b1;
    host_write(1, 0);
    send_descriptor(1, 1'b1);
    host_drain();
    for (int waited = 0; waited < 2000 && !start_trapped; waited++)
      core_wait(1);
    if (!start_trapped)
      fail("no start record after the core reset");
    core_wait(200);
    expect_reg(REG_ACK_DROPS, 32'hFFFF, model_drops, "NAK of the old epoch");
    expect_reg(REG_NAKS, 32'hFFFF, 0, "NAK of the old epoch");
    expect_waiting(1, "NAK of the old epoch");
    for (int waited = 0; waited < 4096 + 800 && start_trapped; waited++)
      core_wait(1);
    if (start_trapped)
      fail("start record not resent after the timeout");
    else begin
      expect_timeout_span(start_trap_time, start_adopt_time, "damaged start record");
      timeouts_seen++;
    end
    wait_released(400, "descriptor after the resent start record");
    expect_reg(REG_STATUS, 32'h2, 32'h2, "start acknowledged after the resent start record");
    quiesce();
    expect_counters("damaged start record");

    step("the damaged start record's successor answered with NAK 0 of the new epoch");
    reset_core(24);
    wait_sweep();
    clear_counters();
    trap_naks = 0;
    start_trap = 1'b1;
    host_write(1, 0);
    send_descriptor(1, 1'b1);
    host_drain();
    for (int waited = 0; waited < 2000 && !start_trapped; waited++)
      core_wait(1);
    core_wait(100);
    host_write(2, 0);
    host_drain();
    for (int waited = 0; waited < 2000 && start_trapped; waited++)
      core_wait(1);
    if (start_trapped || trap_naks != 1)
      fail($sformatf("start record not resent after NAK 0 of the new epoch (%0d NAKs sent)", trap_naks));
    else if ((start_adopt_time - trap_nak_time) / core_period > 200.0)
      fail($sformatf("start record resent %0.0f cycles after NAK 0", (start_adopt_time - trap_nak_time) / core_period));
    wait_released(400, "descriptor after the start record resent on a NAK");
    quiesce();
    expect_counters("NAK 0 of the new epoch");
    expect_reg(REG_NAKS, 32'hFFFF, 1, "NAK 0 of the new epoch");

    step("a resent start record crossing its acknowledgment");
    reset_core(24);
    wait_sweep();
    clear_counters();
    ack_mode = ACK_NONE;
    rewinds_before = rewinds;
    host_write(0, 0);
    send_descriptor(0, 1'b1);
    host_drain();
    wait_records(1, 2000, "start record");
    wait_rewind(rewinds_before, "start record");
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, 0));
    wait_released(400, "descriptor after ACK 0 behind the resent start record");
    host_write(0, 0);
    host_drain();
    wait_records(2, 2000, "record 1 behind the resent start record");
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, 1));
    core_wait(100);
    // the copy reaches the mirror after record 1, and its answer repeats ACK 1, which must be dropped
    repeated_before = records_repeated;
    peer_record(slot_record[0]);
    if (records_repeated != repeated_before + 1 || mirror[0] != shadow[0])
      fail("the late copy of the start record was not taken as a duplicate");
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, peer_expect - 1));
    core_wait(100);
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, 1, "repeated ACK 1");
    expect_counters("resent start record");
    ack_mode = ACK_PROMPT;
    quiesce();

    step("a core reset in each flit of a frame");
    for (int flit = 1; flit <= 5; flit++) begin
      gen_mode = GEN_WRITES;
      desc_gen_percent = 5;
      core_wait(400);
      wait_flit(flit);
      core_reset_request = 24;
      core_wait(30);
      gen_mode = GEN_NONE;
      wait_sweep();
      gen_mode = GEN_WRITES;
      core_wait(600);
    end
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
  endtask

  // link and ring resets, alone and together
  task automatic test_link_reset();
    int ticket;
    int seq;
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] result;
    bit error;

    step("link_tx reset in each flit of a frame, and at random");
    gen_write_percent = 80;
    desc_gen_percent = 8;
    gen_mode = GEN_WRITES;
    for (int flit = 1; flit <= 5; flit++) begin
      core_wait(300);
      wait_flit(flit);
      tx_reset_request = 4;
      core_wait(500);
    end
    for (int i = 0; i < 3; i++) begin
      core_wait(200 + below(400));
      tx_reset_request = 4 + i;
    end
    core_wait(600);

    step("link_rx reset in mid-traffic and in each cycle of an acknowledgment crossing");
    ack_delay_random_ns = 60;
    for (int offset = 0; offset < 8; offset++) begin
      core_wait(250);
      seq = acks_sent;
      while (acks_sent == seq)
        @(posedge link_rx_clk);
      repeat (offset)
        @(posedge link_rx_clk);
      rx_reset_request = 4;
    end
    rx_hold_in_reset = 1'b0;
    for (int i = 0; i < 3; i++) begin
      core_wait(300 + below(300));
      rx_reset_request = 4 + i;
    end
    core_wait(600);
    rx_hold_in_reset = 1'b1;
    ack_delay_random_ns = 0;
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
    quiesce();

    step("an acknowledgment in the second cycle after a link_rx reset is taken");
    ack_mode = ACK_NONE;
    host_write(40, 0);
    host_write(41, 0);
    host_drain();
    link_settle(3000);
    seq = peer_expect - 1;
    rx_reset_request = 4;
    while (link_rx_rst_n !== 1'b0)
      @(posedge link_rx_clk);
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch, seq));
    @(posedge link_rx_clk);
    while (link_rx_valid !== 1'b1)
      @(posedge link_rx_clk);
    core_wait(200);
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, seq, "ACK in the second cycle after a link_rx reset");
    ack_mode = ACK_PROMPT;
    quiesce();

    step("core reset in each ring cycle of a register access");
    for (int offset = 0; offset < 10; offset++) begin
      ring_post({2'd1, NODE, REG_NEXT_SEQ, 16'h0}, 32'h0, 1'b1, 2'd2, ticket);
      while (ring_q.size() > 0)
        @(posedge ring_clk);
      repeat (offset)
        @(posedge ring_clk);
      core_reset_request = 24;
      ring_finish(ticket, "a register read cut by a core reset");
      wait_sweep();
    end
    quiesce();

    step("ring reset in each ring cycle of a register access; core registers keep their values");
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch - 8'd3, 0));
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch - 8'd3, 0));
    core_wait(100);
    reg_read(REG_ACK_DROPS, drops);
    for (int offset = 0; offset < 10; offset++) begin
      ring_post({2'd2, NODE, REG_CONTROL, 16'h0}, 32'h1, 1'b1, 2'd0, ticket);
      while (ring_q.size() > 0 && !ring_second_word)
        @(posedge ring_clk);
      repeat (offset)
        @(posedge ring_clk);
      ring_reset_request = 4;
      ring_wait(6);
      ring_finish(ticket, "a register write cut by a ring reset");
      expect_reg(REG_ACK_DROPS, 32'hFFFF, drops, "ACK_DROPS across a ring reset");
    end
    expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL across ring resets");

    step("all four resets at their minimum lengths, together, in mid-traffic");
    gen_write_percent = 70;
    desc_gen_percent = 10;
    ring_forward_percent = 20;
    gen_mode = GEN_RANDOM;
    for (int i = 0; i < 3; i++) begin
      core_wait(800 + 111 * i);
      core_reset_request = 24;
      tx_reset_request = 4;
      rx_reset_request = 4;
      ring_reset_request = 4;
      core_wait(30);
      wait_sweep();
    end
    core_wait(800);

    step("each reset alone at its minimum length");
    tx_reset_request = 4;
    core_wait(700);
    rx_reset_request = 4;
    core_wait(700);
    ring_reset_request = 4;
    core_wait(700);
    reset_core(24);
    core_wait(900);
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
  endtask

  // error injection on the host read path and the streamer path
  task automatic test_ecc();
    int lines [4];
    int modes [4];
    int words [4];
    int corrected;
    int uncorrectable;
    logic [31:0] ue_line;
    logic [31:0] value;
    int line;
    int word;
    int mode;
    lines = '{40, 41, 42, 1023};
    modes = '{1, 2, 1, 2};
    words = '{3, 6, 0, 7};
    clear_counters();
    corrected = 0;
    uncorrectable = 0;
    ue_line = 0;
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_ECC_INJECT, (words[i] << 2) | modes[i]);
      expect_reg(REG_ECC_INJECT, 32'h1F, (words[i] << 2) | modes[i], "ECC_INJECT armed");
      inject_arm_mode = modes[i];
      inject_arm_word = words[i];
      inject_armed = 1'b1;
      ack_mode = ACK_NONE;
      host_write(lines[i], 0);
      send_descriptor(lines[i], 1'b1);
      host_drain();
      link_settle(3000);
      expect_reg(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after the write took it");
      host_read(lines[i], 0);
      host_read(lines[i], 3);
      host_drain();
      core_wait(200);
      expect_waiting(1, "descriptor of a line with an injected error before its ACK");
      ack_mode = ACK_PROMPT;
      schedule_ack(1'b1);
      wait_released(400, "descriptor after the ACK of a record with an injected error");
      if (modes[i] == 1)
        corrected += 3;
      else begin
        uncorrectable += 3;
        ue_line = 32'h80000000 | lines[i];
      end
      expect_reg(REG_CORRECTED, 32'hFFFF, corrected, "CORRECTED");
      expect_reg(REG_UNCORRECTABLE, 32'hFFFF, uncorrectable, "UNCORRECTABLE");
      expect_reg(REG_UE_LINE, 32'h800003FF, ue_line, "UE_LINE");
    end

    step("writes clear the counters and UE_LINE");
    reg_write(REG_UE_LINE, 0);
    expect_reg(REG_UE_LINE, 32'h800003FF, 0, "UE_LINE after a clearing write");
    reg_write(REG_CORRECTED, 0);
    expect_reg(REG_CORRECTED, 32'hFFFF, 0, "CORRECTED after a clearing write");

    step("a rewrite stores fresh check bits");
    for (int i = 0; i < 4; i++) begin
      host_write(lines[i], 0);
      host_read(lines[i], 0);
    end
    host_drain();
    quiesce();
    expect_reg(REG_CORRECTED, 32'hFFFF, 0, "CORRECTED after rewrites");

    step("single and double errors in every word of both banks");
    clear_counters();
    corrected = 0;
    uncorrectable = 0;
    for (int i = 0; i < 32; i++) begin
      line = 600 + i;
      word = (i / 2) % 8;
      mode = i < 16 ? 1 : 2;
      reg_write(REG_ECC_INJECT, (word << 2) | mode);
      inject_arm_mode = mode;
      inject_arm_word = word;
      inject_armed = 1'b1;
      host_write(line, 0);
      host_read(line, 0);
      host_drain();
      link_settle(3000);
      // one host read and the streamer's read of the line
      if (mode == 1)
        corrected += 2;
      else
        uncorrectable += 2;
    end
    expect_reg(REG_CORRECTED, 32'hFFFF, corrected, "CORRECTED after errors in every word");
    expect_reg(REG_UNCORRECTABLE, 32'hFFFF, uncorrectable, "UNCORRECTABLE after errors in every word");
    expect_reg(REG_UE_LINE, 32'h800003FF, 32'h80000000 | 631, "UE_LINE after errors in every word");

    step("error counters past 128 and at saturation");
    reg_write(REG_CORRECTED, 0);
    reg_write(REG_UNCORRECTABLE, 0);
    for (int i = 0; i < 150; i++) begin
      host_read(600, 0);
      host_read(617, 0);
    end
    host_drain();
    expect_reg(REG_CORRECTED, 32'hFFFF, 150, "CORRECTED after 150 reads");
    expect_reg(REG_UNCORRECTABLE, 32'hFFFF, 150, "UNCORRECTABLE after 150 reads");
    for (int i = 0; i < 65536; i++) begin
      host_read(600, 0);
      host_read(617, 0);
      if (host_q.size() > 64)
        core_wait(60);
    end
    host_drain();
    expect_reg(REG_CORRECTED, 32'hFFFF, 32'hFFFF, "CORRECTED saturated");
    expect_reg(REG_UNCORRECTABLE, 32'hFFFF, 32'hFFFF, "UNCORRECTABLE saturated");
    reg_write(REG_CORRECTED, 0);
    reg_write(REG_UNCORRECTABLE, 0);
    expect_reg(REG_CORRECTED, 32'hFFFF, 0, "CORRECTED cleared after saturation");
    expect_reg(REG_UNCORRECTABLE, 32'hFFFF, 0, "UNCORRECTABLE cleared after saturation");

    step("an uncorrectable line in the middle of traffic");
    gen_write_percent = 60;
    desc_gen_percent = 10;
    gen_hot_percent = 20;
    gen_mode = GEN_RANDOM;
    core_wait(500);
    gen_mode = GEN_NONE;
    host_drain();
    reg_write(REG_ECC_INJECT, (5 << 2) | 2);
    inject_arm_mode = 2;
    inject_arm_word = 5;
    inject_armed = 1'b1;
    host_write(gen_hot_line, 0);
    send_descriptor(gen_hot_line, 1'b1);
    host_read(gen_hot_line, 0);
    gen_mode = GEN_RANDOM;
    core_wait(1500);
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
    quiesce();
    for (int line = 0; line < LINES; line++)
      if (inject_serial[line] != 0 && inject_serial[line] == shadow[line])
        host_write(line, 0);
    host_drain();
  endtask

  // register ring
  task automatic test_ring();
    int ticket;
    int records_earlier;
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] drops;
    bit error;

    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h4D434345, "ID");
    expect_reg(REG_EPOCH, 32'hFF, dut_epoch, "EPOCH");
    reg_access(1'b0, 8'h0E, 32'h0, 2'd1, result, error);
    reg_access(1'b0, 8'h0F, 32'h0, 2'd1, result, error);
    reg_access(1'b1, 8'h40, 32'h1234, 2'd1, result, error);
    reg_access(1'b0, 8'hFF, 32'h0, 2'd1, result, error);
    reg_access(1'b1, REG_ID, 32'h0, 2'd0, result, error);
    expect_reg(REG_ID, 32'hFFFFFFFF, 32'h4D434345, "ID after a write");

    step("stream enable");
    reg_write(REG_CONTROL, 0);
    expect_reg(REG_CONTROL, 32'h1, 32'h0, "CONTROL cleared");
    records_earlier = records_new;
    for (int i = 0; i < 10; i++)
      host_write(10 + i, 0);
    host_drain();
    core_wait(600);
    if (records_new != records_earlier)
      fail("records built with stream enable clear");
    expect_reg(REG_NEXT_SEQ, 32'hFFFFF, peer_expect + 10, "NEXT_SEQ with the streamer stopped");
    reg_write(REG_RECORDS, 0);
    expect_reg(REG_RECORDS, 32'hFFFF, 0, "RECORDS after a clearing write");
    reg_write(REG_CONTROL, 1);
    link_settle(3000);
    expect_reg(REG_RECORDS, 32'hFFFF, 10, "RECORDS after stream enable");
    if (records_new != records_earlier + 10)
      fail($sformatf("%0d records after stream enable, expected 10", records_new - records_earlier));

    step("forwarding of other nodes' packets among register accesses, with gaps inside packets");
    ring_forward_percent = 40;
    ring_ready_percent = 50;
    ring_gap_percent = 30;
    gen_mode = GEN_RANDOM;
    gen_write_percent = 50;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_RECORDS, value);
      reg_read(REG_NEXT_SEQ, value);
      ring_post({2'd0, NODE, REG_ID, 16'h0}, 32'hCAFE0000 | i, 1'b0, 2'd0, ticket);
      ring_post({2'd3, NODE, REG_EPOCH, 16'h8000}, 32'hBEEF0000 | i, 1'b0, 2'd0, ticket);
    end
    ring_forward_percent = 0;
    ring_gap_percent = 0;

    step("back-to-back packets with ring_out_ready low");
    ring_ready_percent = 0;
    ring_wait(4);
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0)
        ring_post({2'd1, NODE, REG_ID, 16'h0}, 32'h0, 1'b1, 2'd0, ticket);
      else
        ring_post({2'd1, NODE + 6'd1 + 6'(i), 8'(i), 16'h0}, 32'h1000 + i, 1'b0, 2'd0, ticket);
    end
    ring_wait(120);
    ring_ready_percent = 100;
    ring_finish(ticket, "the last of twelve packets held by ring_out_ready");

    step("ring reset in mid-traffic; core registers keep their values");
    inject_q.push_back(ack_flit(KIND_ACK, peer_epoch - 8'd1, 0));
    core_wait(100);
    reg_read(REG_ACK_DROPS, drops);
    ring_forward_percent = 40;
    ring_ready_percent = 70;
    for (int i = 0; i < 4; i++) begin
      ring_wait(20 + below(20));
      ring_reset_request = 4 + i;
      ring_wait(10);
    end
    ring_forward_percent = 0;
    ring_wait(40);
    expect_reg(REG_ACK_DROPS, 32'hFFFF, drops, "ACK_DROPS across ring resets");
    expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL across ring resets");

    step("a packet waiting through a ring reset is taken in its first cycle");
    ring_ready_percent = 100;
    ring_reset_request = 4;
    ring_wait(1);
    ring_post({2'd1, NODE, REG_ID, 16'h0}, 32'h0, 1'b1, 2'd0, ticket);
    ring_finish(ticket, "a read presented through a ring reset");
    if (ring_dropped[ticket % SLOTS] || ring_result[ticket % SLOTS] !== 32'h4D434345)
      fail("read presented through a ring reset lost or wrong");

    step("an access while the core is in reset");
    core_reset_request = 160;
    core_wait(40);
    core_in_long_reset = 1'b1;
    reg_access(1'b0, REG_EPOCH, 32'h0, 2'd1, result, error);
    core_in_long_reset = 1'b0;
    while (core_rst_n !== 1'b1)
      core_wait(1);
    wait_sweep();
    gen_mode = GEN_NONE;
  endtask

  // descriptor release: the aging tag, a write behind a stalled bank, and the bound
  task automatic test_release();
    int target;
    int count;
    int start_records;
    longint start_cycle;

    step("a write queued behind a stalled bank and its descriptor in the next cycle");
    ack_delay_ns = 200.0;
    for (int i = 0; i < 12; i++) begin
      for (int k = 0; k < 8; k++)
        host_write(4 * (32 * i + k), 0);
      target = 1 + (i % 3) + 4 * (200 + i);
      host_write(target, 0);
      send_descriptor(target, 1'b1);
      host_read(target, 0);
      host_drain();
      link_settle(3000);
    end
    ack_delay_ns = 0.0;
    quiesce();

    step("a descriptor behind a rewrite whose record is not yet acknowledged");
    ack_mode = ACK_NONE;
    host_write(7, 0);
    host_drain();
    wait_records(peer_expect + 1, 2000, "first record of line 7");
    host_write(7, 0);
    host_drain();
    wait_records(peer_expect + 1, 2000, "second record of line 7");
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, peer_expect - 2));
    core_wait(200);
    send_descriptor(7, 1'b1);
    host_drain();
    core_wait(300);
    expect_waiting(1, "descriptor of line 7 with its second record unacknowledged");
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, peer_expect - 1));
    wait_released(5 + CROSSING_CYCLES, "descriptor of line 7 after the ACK of its second record");
    ack_mode = ACK_PROMPT;
    quiesce();

    // every line holds version 1, so each retire matches the version of whatever line the streamer reads beside it
    step("descriptors of lines in flight while the retire walk and the streamer share bank 1");
    reset_core(24);
    wait_sweep();
    ack_mode = ACK_BATCH;
    ack_batch = 64;
    for (int i = 0; i < 320; i++) begin
      host_write(2 * i + 1, 4);
      if (i >= 8)
        send_descriptor(2 * (i - 8) + 1, 1'b0);
      core_wait(5);
    end
    host_drain();
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    quiesce();

    step("descriptors held across more than 16,384 records");
    desc_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      host_write(500 + i, 0);
      send_descriptor(500 + i, 1'b1);
    end
    host_drain();
    start_records = records_new;
    gen_mode = GEN_WRITES;
    desc_gen_percent = 1;
    while (records_new < start_records + 16384 + 100)
      core_wait(500);
    gen_mode = GEN_NONE;
    desc_gen_percent = 0;
    host_drain(1'b0);
    link_settle(20000);
    count = desc_expect_q.size();
    if (count < 8)
      fail($sformatf("only %0d descriptors waiting with desc_out_ready low", count));
    desc_ready_percent = 100;
    start_cycle = cycle;
    while (desc_expect_q.size() == count && cycle - start_cycle < 64)
      core_wait(1);
    if (desc_expect_q.size() == count)
      fail("no descriptor released within 64 cycles of desc_out_ready after 16,384 records");
    wait_released(64 + 2 * count, "descriptors held across 16,384 records");
  endtask

  // descriptors tagged around the acknowledgment of their line, held while the sequence moves on by half its range
  task automatic test_aging();
    int first;
    int held;
    int target;
    int line;
    longint ready_cycle;

    step("descriptors of an acknowledged line taken in each cycle around its retire walk");
    desc_ready_percent = 0;
    first = desc_expect_q.size();
    for (int offset = 0; offset < 24; offset++) begin
      ack_mode = ACK_NONE;
      host_write(4, 0);
      host_drain();
      wait_records(peer_expect + 1, 2000, "record of line 4");
      send_flit_now(ack_flit(KIND_ACK, peer_epoch, peer_expect - 1));
      core_wait(offset);
      send_descriptor(4, 1'b0);
      host_drain();
    end
    expect_waiting(first + 24, "descriptors of line 4 with desc_out_ready low");

    // every slot of the queue then holds a descriptor whose wait flag only the background scan can clear
    step("the release queue filled with descriptors of lines in flight");
    target = peer_expect + 250;
    for (int i = 0; i < 250; i++)
      host_write(100 + i, 0);
    host_drain();
    wait_records(target, 4000, "records of 250 lines");
    for (int i = 0; i < 250; i++)
      send_descriptor(100 + i, 1'b0);
    core_wait(600);
    if (desc_in_ready !== 1'b0)
      fail("desc_in_ready high with the release queue full");
    ack_mode = ACK_PROMPT;
    schedule_ack(1'b1);
    link_settle(4000);
    held = desc_expect_q.size();

    // the extra 24,576 records put the held tags three quarters of the way round a 15-bit count as well
    step("2^19 + 24,576 further records acknowledged with desc_out_ready low");
    target = peer_expect + (1 << 19) + 24576;
    line = 5;
    while (peer_expect < target) begin
      if (host_q.size() == 0) begin
        host_write(line, 4);
        line = line == 1023 ? 5 : line + 1;
      end
      core_wait(1);
    end
    host_drain(1'b0);
    link_settle(20000);
    expect_waiting(held, "descriptors after 2^19 records");

    desc_ready_percent = 100;
    while (desc_out_ready !== 1'b1)
      core_wait(1);
    ready_cycle = cycle;
    while (desc_expect_q.size() == held && cycle - ready_cycle < 64)
      core_wait(1);
    if (desc_expect_q.size() == held)
      fail("no descriptor released within 64 cycles of desc_out_ready after 2^19 records");
    else if (cycle - ready_cycle > 5)
      fail($sformatf("first descriptor released %0d cycles after desc_out_ready rose", cycle - ready_cycle));
    wait_released(64 + 2 * (held + desc_q.size()), "descriptors held across 2^19 records");
  endtask

  // model-generated cases
  logic [639:0] vector640 [64];
  logic [95:0] vector96 [16];
  logic [31:0] vector32 [260];
  logic [63:0] steps [256];

  task automatic test_cases();
    int count;
    int step_count;
    logic [3:0] op;
    logic [9:0] line;
    logic [31:0] value;
    logic [639:0] header_only;
    desc_item_t item;
    host_req_t request;

    // crc vectors against the reference model
    $readmemh("tests/cases/crc_vectors.hex", vector640);
    count = int'(vector640[0]);
    if (count < 10 || count > 63)
      fail("crc_vectors.hex unreadable");
    for (int i = 1; i <= count; i++)
      if (record_crc(vector640[i]) !== vector640[i][639:608])
        fail($sformatf("bench CRC differs from the model on vector %0d", i));
    $readmemh("tests/cases/ack_vectors.hex", vector96);
    count = int'(vector96[0]);
    if (count < 4 || count > 15)
      fail("ack_vectors.hex unreadable");
    for (int i = 1; i <= count; i++)
      if (ack_flit(vector96[i][3:0], vector96[i][15:8], int'(vector96[i][35:16])) !== vector96[i])
        fail($sformatf("bench ACK flit differs from the model on vector %0d", i));
    $readmemh("tests/cases/epoch_crc.hex", vector32);
    if (vector32[0] != 256)
      fail("epoch_crc.hex unreadable");
    for (int e = 0; e < 256; e++) begin
      epoch_delta[e] = vector32[e + 1];
      header_only = '0;
      header_only[561:554] = e[7:0];
      if ((record_crc(header_only) ^ record_crc('0)) !== epoch_delta[e])
        fail($sformatf("epoch CRC table differs at %0d", e));
    end

    // writes on an idle engine after a core reset
    $readmemh("tests/cases/idle_writes_steps.hex", steps);
    $readmemh("tests/cases/idle_writes_records.hex", case_records);
    step_count = int'(steps[0]);
    case_record_count = int'(case_records[0]);
    if (step_count < 1 || step_count > 255 || case_record_count < 1 || case_record_count > 63)
      fail("idle_writes case files unreadable");
    for (int i = 0; i < case_record_count; i++)
      case_records[i] = case_records[i + 1];
    next_serial = 32'h28000;
    reset_core(24);
    wait_sweep();
    case_record_next = 0;
    case_active = 1'b1;
    for (int i = 1; i <= step_count; i++) begin
      op = steps[i][63:60];
      line = steps[i][59:50];
      value = steps[i][31:0];
      case (op)
        4'd1: begin
          request.write = 1'b1;
          request.line = line;
          request.serial = value;
          request.gap = 0;
          host_q.push_back(request);
        end
        4'd2: begin
          item.data = {6'b0, value, line};
          item.after_serial = host_q.size() > 0 ? host_q[host_q.size() - 1].serial : 32'd0;
          desc_q.push_back(item);
        end
        4'd3: host_read(line, 0);
        4'd4: begin
          core_wait(int'(value));
          host_drain();
        end
        default: fail($sformatf("idle_writes step %0d unreadable", i));
      endcase
    end
    host_drain();
    link_settle(4000);
    case_active = 1'b0;
    if (case_record_next != case_record_count)
      fail($sformatf("idle_writes: %0d of %0d records seen", case_record_next, case_record_count));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "hotline": test_hotline();
      "replay": test_replay();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "ecc": test_ecc();
      "ring": test_ring();
      "release": test_release();
      "aging": test_aging();
      "cases": test_cases();
      default: begin
        fail($sformatf("no test named %s", name));
        finish_run();
      end
    endcase
  endtask

  initial begin : main
    int seed;
    real rx_override;
    if ($value$plusargs("test=%s", test_name))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (seed * 32'h9E3779B1);
    if ($value$plusargs("rx_period_ns=%f", rx_override))
      rx_period = rx_override;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    for (int line = 0; line < LINES; line++) begin
      shadow[line] = 0;
      mirror[line] = 0;
      acked_serial[line] = 0;
      record_serial[line] = 0;
      last_version[line] = 0;
      first_write[line] = 0;
      last_write[line] = 0;
      prev_write[line] = 0;
      last_write_cycle[line] = -100;
      inject_serial[line] = 0;
      inject_mode[line] = 0;
      inject_word[line] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_seq[slot] = -1;
      ring_done[slot] = 1'b0;
    end
    watchdog_us = test_watchdog_us(test_name);
    power_up();
    run_test(test_name);
    final_checks();
    finish_run();
  end

endmodule
