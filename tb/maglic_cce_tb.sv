`timescale 1ns/1ps

// the block's bank count, which must match the BANKS parameter of the design that is simulated
`ifndef CCE_BANKS
`define CCE_BANKS 2
`endif

module maglic_cce_tb;

  localparam int LINES = 1024;
  localparam int BANKS = `CCE_BANKS;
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
  bit functional_clocks_held = 1'b0;
  bit scan_clock_on = 1'b0;
  real scan_period = 5.0;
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

  // the answer to a start record taken as the start of a new sequence
  function automatic logic [95:0] start_ack_flit(input logic [7:0] epoch, input int seq);
    logic [95:0] flit;
    flit = ack_flit(KIND_ACK, epoch, seq);
    flit[4] = 1'b1;
    flit[95:64] = ack_crc(flit[63:0]);
    return flit;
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
      core_clk = functional_clocks_held ? 1'b0 : ~core_clk;
    end
  end

  initial begin : tx_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 0.213;
    forever begin
      edge_time = edge_time + tx_period / 2.0;
      #(edge_time - $realtime);
      link_tx_clk = functional_clocks_held ? 1'b0 : ~link_tx_clk;
    end
  end

  initial begin : rx_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 0.517;
    forever begin
      edge_time = edge_time + rx_period / 2.0;
      #(edge_time - $realtime);
      link_rx_clk = functional_clocks_held ? 1'b0 : ~link_rx_clk;
    end
  end

  initial begin : ring_clock
    real edge_time;
    wait (clocks_on);
    edge_time = 1.371;
    forever begin
      edge_time = edge_time + ring_period / 2.0;
      #(edge_time - $realtime);
      ring_clk = functional_clocks_held ? 1'b0 : ~ring_clk;
    end
  end

  initial begin : scan_clock
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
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
  int fault_line = -1;
  logic [511:0] fault_data;
  logic [1:0] fault_error;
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

  // runs of writes to one bank, timed at the host port
  bit run_timing = 1'b0;
  bit run_dirty [LINES];
  bit run_previous_dirty = 1'b0;
  int run_length = 0;
  longint run_previous_cycle = 0;
  int dirty_intervals = 0;
  longint dirty_cycles = 0;
  int dirty_waits = 0;
  int clean_intervals = 0;
  int clean_early = 0;
  string first_dirty_wait = "";
  string first_clean_early = "";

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
  int sent_max_seq = -1;
  bit peer_lost = 1'b0;
  int peer_nak_seq = 0;
  int peer_epochs = 0;
  logic [31:0] mirror [LINES];
  logic [31:0] acked_serial [LINES];
  logic [31:0] record_serial [LINES];
  logic [11:0] last_version [LINES];
  logic [31:0] last_dirtying = 32'd0;
  int slot_seq [SLOTS];
  int sighted_seq [SLOTS];
  int sighted_resets [SLOTS];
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

  // the start record of the mirror's sequence, and the start ACK that it owes for it
  int peer_start_seq = 0;
  bit peer_resume = 1'b0;
  bit start_ack_owed = 1'b0;
  int start_ack_seq = 0;
  logic [7:0] start_ack_epoch = 8'h00;
  real start_ack_time = 0.0;
  int peer_resumes = 0;
  int mirror_restarts = 0;
  int records_retaken = 0;
  int records_foreign = 0;
  int records_alias = 0;

  // the first sighting on link_tx of each line's latest serial
  logic [31:0] line_sent_serial [LINES];
  longint line_sent_cycle [LINES];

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

  // epochs that the block begins without a core reset
  bit model_start_acked = 1'b0;
  bit model_epoch_resume = 1'b0;
  bit restart_pending = 1'b0;
  int restart_seq = 0;
  bit restart_resume = 1'b0;
  longint restart_cycle = 0;
  logic [7:0] restart_from_epoch = 8'h00;
  int model_new_epochs = 0;
  bit model_start_seen = 1'b0;

  // a timeout, or the end of a link reset, after the start record was read and before its start ACK begins a new
  // epoch. the bench sees neither the read nor the moment at which the block takes the reset's end, so an answer and
  // a reset end within a few cycles may come in either order, and either outcome is accepted. from the start of a
  // link reset until the resend has had time to show, answers of the current epoch are held back. a start record of
  // the next epoch at the same sequence drops them, and otherwise they are taken as they came once the time is up.
  // a start record that had left before the reset ended, with no answer held back from within the crossing, must
  // bring a new epoch.
  bit step_window = 1'b0;
  real step_window_end = 0.0;
  real step_reset_end = 0.0;
  int step_events = 0;
  bit step_start_seen = 1'b0;
  logic [95:0] step_flits[$];
  real step_flit_times[$];
  int model_epoch_steps = 0;

  // the mirror's answers on the return link, each delayed by return_cycles link_rx_clk cycles
  typedef struct packed {
    logic [95:0] flit;
    longint due;
  } return_flit_t;

  return_flit_t return_q[$];
  int return_cycles = 0;
  longint rx_cycle = 0;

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
    model_start_acked = 1'b0;
    model_epoch_resume = 1'b0;
    model_start_seen = 1'b0;
    sent_max_seq = -1;
    restart_pending = 1'b0;
    step_window = 1'b0;
    step_events = 0;
    step_flits.delete();
    step_flit_times.delete();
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
    if (expect_rsp.mode == 2'd3) begin
      expect_error = fault_error;
      expect_data = fault_data;
      other_data = fault_data;
    end
    if (host_rsp_error !== expect_error)
      fail($sformatf("read of line %0d: host_rsp_error %b, expected %b", expect_rsp.line, host_rsp_error, expect_error));
    if (host_rsp_rdata !== expect_data && host_rsp_rdata !== other_data)
      fail($sformatf("read of line %0d returned serial %0d, expected serial %0d (data differs)",
                     expect_rsp.line, host_rsp_rdata[63:32], expect_rsp.serial));
    host_reads_checked++;
  endtask

  // the host port holds up to four requests, so once the fourth write of a run is taken only writes of that run
  // wait ahead of it. from then on a write to a dirty line must be taken in the cycle after the write before it,
  // and a write to a clean line must not, once seven writes of its run have filled the write-back buffer.
  task automatic time_run(input logic [9:0] line);
    bit dirty_line;
    int interval;
    dirty_line = run_dirty[line];
    run_length = (run_length > 0 && dirty_line == run_previous_dirty) ? run_length + 1 : 1;
    interval = int'(cycle - run_previous_cycle);
    if (dirty_line && run_length >= 5) begin
      dirty_intervals++;
      dirty_cycles += interval;
      if (interval != 1) begin
        if (dirty_waits == 0)
          first_dirty_wait = $sformatf("line %0d taken %0d cycles after the write before it, at %0.3f ns", line, interval, $realtime);
        dirty_waits++;
      end
    end
    if (!dirty_line && run_length >= 12) begin
      clean_intervals++;
      if (interval < 2) begin
        if (clean_early == 0)
          first_clean_early = $sformatf("line %0d taken in the cycle after the write before it, at %0.3f ns", line, $realtime);
        clean_early++;
      end
    end
    run_previous_dirty = dirty_line;
    run_previous_cycle = cycle;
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
        if (int'(host_cur.line) == fault_line)
          expect_rsp.mode = 2'd3;
        rsp_q.push_back(expect_rsp);
      end
      if (host_cur.write && run_timing)
        time_run(host_cur.line);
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
    if (step_flits.size() > 0 && head.required != 0 && acked_serial[line] < head.required)
      step_unchanged();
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

    if (step_window && $realtime > step_window_end)
      step_unchanged();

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
    // the start ACK that is still owed answers this sequence
    if (start_ack_owed && seq == start_ack_seq)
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
    peer_start_seq = 0;
    peer_resume = 1'b0;
    start_ack_owed = 1'b0;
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

  // a start record with the resume bit: the mirror keeps its copies and takes the records again from seq on
  task automatic peer_resume_epoch(input logic [7:0] epoch, input int seq);
    peer_epoch = epoch;
    peer_has_epoch = 1'b1;
    peer_expect = seq;
    peer_last_seq = seq - 1;
    peer_lost = 1'b0;
    peer_epochs++;
    peer_resumes++;
    peer_start_seq = seq;
    peer_resume = 1'b1;
    start_ack_owed = 1'b0;
    rewind_reason = 1'b0;
    ack_pending = 1'b0;
    ack_last_scheduled = seq - 1;
    last_progress_time = $realtime;
  endtask

  // the mirror's own link restarts: it forgets its epoch and its unsent answers, and keeps its copies
  task automatic mirror_link_restart();
    peer_has_epoch = 1'b0;
    peer_lost = 1'b0;
    ack_pending = 1'b0;
    start_ack_owed = 1'b0;
    mirror_restarts++;
  endtask

  // a record that the mirror has taken once already, masked to the fields that the send path does not rewrite
  function automatic logic [639:0] sent_fields(input logic [639:0] record);
    logic [639:0] fields;
    fields = record;
    fields[639:607] = '0;
    fields[564] = 1'b0;
    fields[562] = 1'b0;
    fields[561:554] = '0;
    return fields;
  endfunction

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
    slot = seq % SLOTS;

    if (record[562] !== (seq == peer_start_seq))
      fail($sformatf("record %0d: start flag %b", seq, record[562]));
    if (record[564] !== (seq == peer_start_seq && peer_resume))
      fail($sformatf("record %0d: resume flag %b", seq, record[564]));
    if (seq == peer_start_seq) begin
      start_ack_owed = 1'b1;
      start_ack_seq = seq;
      start_ack_epoch = peer_epoch;
      start_ack_time = $realtime + ack_delay_ns;
    end

    // after a resume the records that the mirror already holds come again, and are applied again
    if (peer_resume && slot_seq[slot] == seq) begin
      if (sent_fields(record) !== sent_fields(slot_record[slot]))
        fail($sformatf("record %0d taken again after a resume differs from the first copy", seq));
      if (!ue)
        mirror[line] = serial;
      slot_record[slot] = record;
      peer_expect = seq + 1;
      records_retaken++;
      return;
    end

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

    slot_seq[slot] = seq;
    slot_line[slot] = line;
    slot_serial[slot] = serial;
    slot_record[slot] = record;
    // a record taken again in an epoch begun without a core reset keeps its first sighting
    if (sighted_seq[slot] != seq || sighted_resets[slot] != core_resets) begin
      sighted_seq[slot] = seq;
      sighted_resets[slot] = core_resets;
      slot_first_seen[slot] = $realtime;
    end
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
        // the start ACK of an earlier record of the frame goes ahead of the NAK
        if (start_ack_owed && start_ack_seq < seq && ack_mode != ACK_NONE && $realtime >= start_ack_time) begin
          inject_q.push_back(start_ack_flit(start_ack_epoch, start_ack_seq));
          start_ack_owed = 1'b0;
        end
        inject_q.push_back(ack_flit(KIND_NAK, peer_epoch, seq));
        return;
      end
      peer_lost = 1'b0;
      accept_record(record);
    end else if (seq < peer_expect) begin
      // a resend carries the current epoch, the start and resume bits of the send and its own CRC
      slot = seq % SLOTS;
      old = slot_record[slot];
      if (slot_seq[slot] != seq || sent_fields(old) !== sent_fields(record))
        fail($sformatf("resent record %0d differs from the first copy", seq));
      if ((record[562] && seq != peer_start_seq) || (record[564] && !(record[562] && peer_resume)))
        fail($sformatf("resent record %0d: start flag %b, resume flag %b, outside the start record of sequence %0d",
                       seq, record[562], record[564], peer_start_seq));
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

  task automatic note_sent(input logic [639:0] record);
    logic [9:0] line;
    line = record[541:532];
    if (line_sent_serial[line] != record[63:32]) begin
      line_sent_serial[line] = record[63:32];
      line_sent_cycle[line] = cycle;
    end
  endtask

  // a new epoch's resend follows the records of the old epoch that were already on their way, and nothing else
  localparam int RESTART_CYCLES = 300;

  task automatic replaced_epoch_record(input logic [639:0] record);
    if (record[561:554] == dut_epoch)
      fail($sformatf("record %0d of epoch %h ahead of its start record %0d", seq_of(record), record[561:554], restart_seq));
    else if (cycle - restart_cycle > RESTART_CYCLES)
      fail_once(9, $sformatf("record %0d of epoch %h sent %0d cycles after the acknowledgment that began epoch %h",
                             seq_of(record), record[561:554], cycle - restart_cycle, dut_epoch));
  endtask

  // a record of the mirror's own epoch from another run of sequence numbers: a duplicate is answered with an ACK
  // of the last sequence taken, and the next sequence is taken
  task automatic alias_record(input logic [639:0] record);
    int seq;
    seq = seq_of(record);
    records_alias++;
    if (seq == peer_expect && !peer_lost) begin
      if (!record[563])
        mirror[record[541:532]] = record[63:32];
      peer_expect = seq + 1;
    end
    if (seq < peer_expect)
      schedule_ack(1'b1);
  endtask

  // a mirror without an epoch answers a good record that is not a start record with NAK 0 in the record's epoch,
  // and a damaged one not at all
  task automatic foreign_record(input logic [639:0] record);
    if (record[562]) begin
      fail($sformatf("start record %0d of epoch %h reached the mirror without an epoch, with no new epoch begun",
                     seq_of(record), record[561:554]));
      return;
    end
    if (damage_seq == seq_of(record)) begin
      damage_seq = -1;
      records_damaged++;
      return;
    end
    records_foreign++;
    inject_q.push_back(ack_flit(KIND_NAK, record[561:554], 0));
  endtask

  // the time without progress before the frame that starts a resend. progress made while this frame was on the link
  // came after the block decided to resend, and a record is outstanding some cycles before it is seen.
  function automatic real resend_quiet_time();
    real first_seen;
    first_seen = slot_seq[(frame_acked + 1) % SLOTS] == frame_acked + 1 ? slot_first_seen[(frame_acked + 1) % SLOTS] : 0.0;
    return frame_start_time - ((first_seen > frame_progress_time) ? first_seen : frame_progress_time) + 30.0 * core_period;
  endfunction

  task automatic process_frame(input int count);
    logic [639:0] first;
    logic [639:0] second;
    int seq;
    int mark;
    real since;
    bit stepped;

    first = {frame_flits[2][127:0], frame_flits[1], frame_flits[0]};
    second = {frame_flits[4], frame_flits[3], frame_flits[2][255:128]};
    if (trace)
      note($sformatf("frame of %0d flits, %s idle: record %0d line %0d%s", count, frame_after_idle ? "after" : "no",
                     seq_of(first), first[541:532], count == 5 ? $sformatf(", record %0d line %0d", seq_of(second), second[541:532]) : ""));
    if (^first === 1'bx || (count == 5 && ^second === 1'bx)) begin
      fail("X or Z in a frame on link_tx_data");
      return;
    end
    if (first[606:565] != 0 || (count == 5 && second[606:565] != 0))
      fail("nonzero reserved header bits");
    if (record_crc(first) != first[639:608] || (count == 5 && record_crc(second) != second[639:608])) begin
      fail($sformatf("record %0d: CRC error on the link", seq_of(first)));
      return;
    end
    note_sent(first);
    if (count == 5)
      note_sent(second);
    if ((count == 5 ? seq_of(second) : seq_of(first)) > sent_max_seq)
      sent_max_seq = count == 5 ? seq_of(second) : seq_of(first);
    if (count == 5) begin
      frames_pair++;
      if (second[607] || second[561:554] != first[561:554] || second[562] || second[564])
        fail($sformatf("second record %0d of a frame has a wrong frame-end, epoch, start or resume bit", seq_of(second)));
      if (seq_of(second) > seq_of(first) + 1)
        report_gap(seq_of(first) + 1, seq_of(second) - 1);
      else if (seq_of(second) != seq_of(first) + 1)
        fail($sformatf("second record %0d of a frame does not follow record %0d", seq_of(second), seq_of(first)));
    end else
      frames_lone++;

    // a start record of a later epoch at the same start sequence, after a link reset or a timeout
    stepped = 1'b0;
    if (first[562] && dut_epoch_known && !model_start_acked && core_rst_n === 1'b1 && seq_of(first) == model_acked + 1)
      for (int k = 1; k <= 2 && !stepped; k++)
        if (first[561:554] == dut_epoch + 8'(k)) begin
          if (step_window && k <= step_events) begin
            step_epoch(k, 1'b0);
            stepped = 1'b1;
          end else if (k == 1 && !step_window && resend_quiet_time() >= 4096.0 * core_period) begin
            step_epoch(1, 1'b1);
            stepped = 1'b1;
          end
        end
    if (first[562] && dut_epoch_known && first[561:554] == dut_epoch)
      model_start_seen = 1'b1;

    // epoch
    if (restart_pending && first[562] && dut_epoch_known && first[561:554] == dut_epoch && seq_of(first) == restart_seq) begin
      // the start record of an epoch that the block began without a core reset
      if (first[564] !== restart_resume)
        fail($sformatf("start record %0d of epoch %h: resume flag %b, expected %b", seq_of(first), first[561:554], first[564],
                       restart_resume));
      restart_pending = 1'b0;
      start_trapped = 1'b0;
      start_adopt_time = $realtime;
      if (first[564])
        peer_resume_epoch(first[561:554], seq_of(first));
      else begin
        peer_resets_mark = core_resets;
        peer_new_epoch(first[561:554]);
      end
    end else if (core_resets > peer_resets_mark) begin
      // the block's epoch has come round to the mirror's own, which takes the records as its own epoch's
      if (peer_has_epoch && first[561:554] == peer_epoch && $realtime - core_reset_seen_time >= 40.0 && dut_epoch_known
          && (first[561:554] == dut_epoch || (restart_pending && first[561:554] == restart_from_epoch))) begin
        if (restart_pending)
          replaced_epoch_record(first);
        alias_record(first);
        if (count == 5)
          alias_record(second);
        return;
      end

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
    end else if (!peer_has_epoch) begin
      if (restart_pending)
        replaced_epoch_record(first);
      if (!first[562]) begin
        foreign_record(first);
        if (count == 5)
          foreign_record(second);
        return;
      end

      // the mirror takes it as the start of a new sequence, so what the block loses by it is seen
      fail($sformatf("start record %0d of epoch %h reached the mirror without an epoch, with no new epoch begun",
                     seq_of(first), first[561:554]));
      if (first[564])
        peer_resume_epoch(first[561:554], seq_of(first));
      else begin
        peer_resets_mark = core_resets;
        peer_new_epoch(first[561:554]);
      end
    end else if (first[561:554] != peer_epoch) begin
      fail($sformatf("record %0d carries epoch %h, expected %h", seq_of(first), first[561:554], peer_epoch));
      if (!first[562])
        inject_q.push_back(ack_flit(KIND_NAK, first[561:554], 0));
      return;
    end else if (restart_pending)
      replaced_epoch_record(first);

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
        since = resend_quiet_time();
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
    if (!in_reset && tx_prev_reset)
      step_reset_ends();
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
      if (link_tx_rst_n === 1'b1)
        step_reset_begins();
      link_tx_rst_n <= 1'b0;
      tx_reset_left--;
    end else
      link_tx_rst_n <= 1'b1;
  endtask

  always @(posedge link_tx_clk)
    tx_tick();

  // mirror peer: acknowledgments on link_rx

  // the block begins a new epoch without a core reset and resends from the first unacknowledged record
  task automatic begin_epoch(input bit resume, input logic [95:0] flit);
    string answer;
    answer = $sformatf("%s %0d of epoch %h", flit[3:0] == KIND_NAK ? "NAK" : "ACK", flit[35:16], flit[15:8]);
    if (flit[4])
      answer = {answer, " with the start bit"};
    if (resume)
      answer = {answer, " begins a resumed epoch"};
    else
      answer = {answer, " begins an epoch with the copies cleared"};
    restart_from_epoch = dut_epoch;
    dut_epoch = dut_epoch + 8'd1;
    model_start_acked = 1'b0;
    model_start_seen = 1'b0;
    model_epoch_resume = resume;
    restart_pending = 1'b1;
    restart_seq = model_acked + 1;
    restart_resume = resume;
    restart_cycle = cycle;
    model_new_epochs++;
    rewind_reason = 1'b1;
    rewind_reason_time = $realtime;
    note($sformatf("%s, %h, at record %0d", answer, dut_epoch, restart_seq));
  endtask

  // a timeout, or the end of a link reset, begins a new epoch when the start record was read and is not acknowledged.
  // the block resends the start record in it, resume unchanged, and drops the answers checked against the old epoch.
  task automatic step_epoch(input int count, input bit timeout);
    int held;
    for (int i = 0; i < count; i++) begin
      restart_from_epoch = dut_epoch;
      dut_epoch = dut_epoch + 8'd1;
      model_new_epochs++;
      model_epoch_steps++;
    end
    restart_pending = 1'b1;
    restart_seq = model_acked + 1;
    restart_resume = model_epoch_resume;
    restart_cycle = cycle;
    model_start_seen = 1'b0;

    // an answer held back from within the crossing of the reset's end may have begun the new epoch itself, when it
    // was no start ACK, and then it is no drop
    held = step_flits.size();
    foreach (step_flit_times[i])
      if (step_flit_times[i] < step_reset_end + CROSSING_CYCLES * core_period)
        drops_exact = 1'b0;
    model_drops += held;
    step_flits.delete();
    step_flit_times.delete();
    step_window = 1'b0;
    step_events = 0;

    rewinds++;
    last_rewind_time = $realtime;
    rewind_reason = 1'b0;
    if (timeout)
      timeouts_seen++;
    note($sformatf("%s before the start ACK begins epoch %h at record %0d%s, %0d answers of the old epoch dropped",
                   timeout ? "a timeout" : "the end of a link reset", dut_epoch, restart_seq,
                   restart_resume ? " with resume" : "", held));
  endtask

  // no new epoch: the answers held back are taken as they came
  task automatic step_unchanged();
    logic [95:0] flits[$];
    bit early;
    early = 1'b0;
    foreach (step_flit_times[i])
      if (step_flit_times[i] < step_reset_end + CROSSING_CYCLES * core_period)
        early = 1'b1;
    if (step_events > 0 && step_start_seen && !early)
      fail($sformatf("the start record of epoch %h left before a link reset ended and has no start ACK, but no new epoch began",
                     dut_epoch));
    flits = step_flits;
    step_flits.delete();
    step_flit_times.delete();
    step_window = 1'b0;
    step_events = 0;
    foreach (flits[i])
      model_answer(flits[i]);
  endtask

  // answers are held back from the start of a link reset before the start ACK, once the start record can have been
  // read, which is not before the clearing sweep ends
  function automatic bit step_can_begin();
    return dut_epoch_known && !model_start_acked && core_rst_n === 1'b1 && cycle - core_release_cycle > 240;
  endfunction

  task automatic step_reset_begins();
    if (!step_window && step_can_begin()) begin
      step_window = 1'b1;
      step_window_end = 1.0e30;
      step_events = 0;
      step_start_seen = 1'b0;
    end
  endtask

  // the resend's first flit is on link_tx within 44 core cycles and 14 link_tx_clk cycles of the end of a link_tx
  // reset, and sooner after a link_rx reset, and its frame takes five flits
  task automatic step_reset_ends();
    if (!step_window && step_can_begin()) begin
      step_window = 1'b1;
      step_events = 0;
    end
    if (step_window) begin
      step_events++;
      step_reset_end = $realtime;
      step_start_seen = model_start_seen;
      step_window_end = $realtime + 64.0 * core_period + 40.0 * tx_period;
    end
  endtask

  task automatic account_flit(input logic [95:0] flit, input bit during_reset);
    logic [3:0] kind;
    int seq;
    bit crc_good;
    kind = flit[3:0];
    seq = int'(flit[35:16]);
    acks_sent++;
    crc_good = ack_crc(flit[63:0]) == flit[95:64];

    // a start ACK sent by hand stands for the one that the mirror owes
    if (crc_good && kind == KIND_ACK && flit[4] && start_ack_owed && flit[15:8] == start_ack_epoch && seq == start_ack_seq)
      start_ack_owed = 1'b0;

    if (core_rst_n !== 1'b1 || cycle - core_release_cycle < 8 || during_reset) begin
      drops_exact = 1'b0;
      return;
    end
    if (step_window && crc_good && (kind == KIND_ACK || kind == KIND_NAK) && dut_epoch_known && flit[15:8] == dut_epoch) begin
      step_flits.push_back(flit);
      step_flit_times.push_back($realtime);
      return;
    end
    model_answer(flit);
  endtask

  task automatic model_answer(input logic [95:0] flit);
    logic [3:0] kind;
    int seq;
    int new_acked;
    int slot;
    bit good;
    bit crc_good;
    kind = flit[3:0];
    seq = int'(flit[35:16]);
    crc_good = ack_crc(flit[63:0]) == flit[95:64];
    if (!crc_good || !(kind == KIND_ACK || kind == KIND_NAK) || !dut_epoch_known || flit[15:8] != dut_epoch) begin
      model_drops++;
      return;
    end

    // until the start is acknowledged only its start ACK is taken, and every other acknowledgment begins a new epoch
    // with the resume bit of the replaced one, so that the start record leaves once in each epoch. NAK 0 is counted.
    // afterwards NAK 0 comes from a mirror that lost its epoch.
    if (!model_start_acked) begin
      if (!(kind == KIND_ACK && flit[4] && seq == model_acked + 1)) begin
        if (kind == KIND_NAK && seq == 0)
          model_naks++;
        begin_epoch(model_epoch_resume, flit);
        return;
      end
      model_start_acked = 1'b1;
    end else if (kind == KIND_NAK && seq == 0) begin
      model_naks++;
      begin_epoch(1'b1, flit);
      return;
    end else begin
      // answers that were on the return link when the mirror's link restarted are judged against what was sent
      good = seq > model_acked
             && (start_trapped ? seq <= trap_max_seq : peer_epoch == dut_epoch && seq <= (peer_has_epoch ? peer_max_seq : sent_max_seq));
      if (!good) begin
        model_drops++;
        return;
      end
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
    return_flit_t returning;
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
    if (next_reset && link_rx_rst_n === 1'b1)
      step_reset_begins();
    link_rx_rst_n <= !next_reset;
    if (!in_reset && rx_prev_reset && peer_has_epoch) begin
      rewind_reason = 1'b1;
      rewind_reason_time = $realtime;
    end
    if (!in_reset && rx_prev_reset)
      step_reset_ends();
    rx_prev_reset = in_reset;
    rx_cycle++;

    send = 1'b0;
    // flits are taken from the second cycle after link_rx_rst_n rises
    if (!((next_reset || in_reset) && rx_hold_in_reset)) begin
      if (inject_q.size() > 0) begin
        flit = inject_q.pop_front();
        send = 1'b1;
      end else if (start_ack_owed && $realtime >= start_ack_time && ack_mode != ACK_NONE) begin
        flit = start_ack_flit(start_ack_epoch, start_ack_seq);
        start_ack_owed = 1'b0;
        send = 1'b1;
      end else if (ack_pending && $realtime >= ack_pending_time && ack_mode != ACK_NONE && !start_ack_owed) begin
        flit = ack_flit(KIND_ACK, peer_epoch, ack_pending_seq);
        ack_pending = 1'b0;
        send = 1'b1;
      end

      // answers already on the return link arrive after their delay, whatever the mirror does meanwhile
      if (send && (return_cycles > 0 || return_q.size() > 0)) begin
        returning.flit = flit;
        returning.due = rx_cycle + return_cycles;
        return_q.push_back(returning);
        send = 1'b0;
      end
      if (return_q.size() > 0 && return_q[0].due <= rx_cycle) begin
        returning = return_q.pop_front();
        flit = returning.flit;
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
      if (link_tx_valid === 1'b1 || in_frame || inject_q.size() > 0 || return_q.size() > 0 || ack_pending || peer_lost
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
    return_cycles = 0;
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
    if (model_new_epochs > 0 || mirror_restarts > 0)
      note($sformatf("epochs begun without a core reset %0d, %0d of them resumed; mirror link restarts %0d; records taken again %0d, answered with NAK 0 by a mirror without an epoch %0d, of an aliased epoch %0d",
                     model_new_epochs, peer_resumes, mirror_restarts, records_retaken, records_foreign, records_alias));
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
      "release": return 240.0;
      "ecc": return 200.0;
      "aging": return 2400.0;
      "replay", "core_reset": return 90.0;
      "epoch_alias": return 300.0;
      "lookup_order": return 120.0;
      "start_copy", "start_copy_resume": return 40.0;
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

  // the mirror's answer to the last record that it took: its start ACK while that is owed for the same sequence
  function automatic logic [95:0] taken_ack_flit(input int seq);
    if (start_ack_owed && seq == start_ack_seq)
      return start_ack_flit(start_ack_epoch, seq);
    return ack_flit(KIND_ACK, peer_epoch, seq);
  endfunction

  // every answer that the mirror owes for the records taken, sent at once
  task automatic acknowledge_taken();
    int seq;
    seq = peer_expect - 1;
    if (start_ack_owed && start_ack_seq != seq)
      send_flit_now(start_ack_flit(start_ack_epoch, start_ack_seq));
    send_flit_now(taken_ack_flit(seq));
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

  // bank 0 with more than half of the log waiting for the retire walk
  localparam int HELD_RECORDS = 256;
  localparam int FIRST_DIRTY_LINE = 986;
  localparam int DIRTY_LINES = 8;
  localparam int RUN_GROUPS = 5;
  localparam int RUN_WRITES = 16;

  task automatic busy_bank_dirty_writes();
    int base;
    int clean_line;

    step("writes to dirty lines of bank 0 beside a full write-back buffer and urgent retires");
    for (int line = 0; line < LINES; line++)
      run_dirty[line] = 1'b0;
    ack_mode = ACK_NONE;
    base = peer_expect;
    for (int i = 0; i < HELD_RECORDS; i++)
      host_write(2 * i, 0);
    host_drain();
    wait_records(base + HELD_RECORDS, 3000, "records held for the retire walk");

    // the streamer is stopped, so these lines stay dirty and no streamer read holds the host port
    reg_write(REG_CONTROL, 0);
    for (int i = 0; i < DIRTY_LINES; i++) begin
      run_dirty[FIRST_DIRTY_LINE + 2 * i] = 1'b1;
      host_write(FIRST_DIRTY_LINE + 2 * i, 0);
    end
    host_drain();
    core_wait(20);

    // one ACK starts the retire walk, and every retire is urgent until half the log is free
    send_flit_now(ack_flit(KIND_ACK, peer_epoch, peer_expect - 1));
    core_wait(20);

    // runs of clean lines fill the buffer, and each run of dirty lines follows at once
    run_timing = 1'b1;
    run_length = 0;
    clean_line = 2 * HELD_RECORDS;
    for (int group = 0; group < RUN_GROUPS; group++) begin
      for (int i = 0; i < RUN_WRITES; i++) begin
        host_write(clean_line, 0);
        clean_line += 2;
      end
      for (int i = 0; i < RUN_WRITES; i++)
        host_write(FIRST_DIRTY_LINE + 2 * (i % DIRTY_LINES), 0);
    end
    host_drain();
    run_timing = 1'b0;

    if (dirty_intervals == 0 || clean_intervals == 0)
      fail("no run of writes was long enough to be timed");
    else
      $display("FIGURE dirty_writes_per_cycle %0.3f", real'(dirty_intervals) / real'(dirty_cycles));
    if (dirty_waits > 0)
      fail($sformatf("%0d of %0d writes to dirty lines of bank 0 were held back beside a full write-back buffer and urgent retires, first %s",
                     dirty_waits, dirty_intervals, first_dirty_wait));
    if (clean_early > 0)
      fail($sformatf("%0d of %0d writes to clean lines of bank 0 did not wait for a full write-back buffer, first %s",
                     clean_early, clean_intervals, first_clean_early));

    // read back every line of the runs, then let their records go
    for (int line = 2 * HELD_RECORDS; line < clean_line; line += 2)
      host_read(line, 0);
    for (int i = 0; i < DIRTY_LINES; i++)
      host_read(FIRST_DIRTY_LINE + 2 * i, 0);
    host_drain();
    reg_write(REG_CONTROL, 1);
    ack_mode = ACK_PROMPT;
    link_settle(20000);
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

    busy_bank_dirty_writes();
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
    send_flit_now(start_ack_flit(peer_epoch, 0) ^ (96'd1 << 64));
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
    send_flit_now(start_ack_flit(peer_epoch, 0) ^ (96'd1 << 16));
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
    else
      expect_timeout_span(start_trap_time, start_adopt_time, "damaged start record");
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
    send_flit_now(start_ack_flit(peer_epoch, 0));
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

    test_error_positions();
  endtask

  // errors at every bit position
  // ECC_INJECT reaches only bits 0 and 1 of a word, so the bench inverts bits of the macros' read data instead.
  // a data macro holds four words of a line, so a data error lands in word k and in word k + 4 alike.
  task automatic fault_read(input int line, input logic [255:0] data_flip, input logic [63:0] check_flip,
                            input bit double, inout int corrected, inout int uncorrectable);
    int address;
    address = (line / BANKS) % 256;
    sram_faults::flip_256x256[address] = data_flip;
    sram_faults::flip_256x64[address] = check_flip;
    fault_line = line;
    fault_error = double ? 2'b10 : 2'b01;
    fault_data = line_data(shadow[line], line[9:0]) ^ (double ? {data_flip, data_flip} : 512'd0);
    host_read(line, 0);
    host_drain();
    fault_line = -1;
    sram_faults::flip_256x256[address] = '0;
    sram_faults::flip_256x64[address] = '0;
    if (double)
      uncorrectable++;
    else
      corrected++;
  endtask

  task automatic test_error_positions();
    int lines [4];
    int corrected;
    int uncorrectable;
    int next;
    logic [255:0] data_flip;
    logic [63:0] check_flip;

    step("single and double errors at every bit of the data and check words, in both banks and both macro rows");
    quiesce();

    // one line in each bank and macro row, at separate addresses because a flip reaches every instance of its macro
    lines = '{2 * 40, 2 * 41 + 1, 2 * (256 + 42), 2 * (256 + 43) + 1};
    for (int i = 0; i < 4; i++)
      host_write(lines[i], 0);
    quiesce();

    foreach (lines[i]) begin
      reg_write(REG_CORRECTED, 0);
      reg_write(REG_UNCORRECTABLE, 0);
      corrected = 0;
      uncorrectable = 0;

      // data bits, alone, in adjacent pairs and beside a check bit of the same word
      for (int lane = 0; lane < 4; lane++) begin
        for (int b = 0; b < 64; b++) begin
          next = (b + 1) % 64;
          data_flip = '0;
          data_flip[64 * lane + b] = 1'b1;
          fault_read(lines[i], data_flip, '0, 1'b0, corrected, uncorrectable);
          data_flip[64 * lane + next] = 1'b1;
          fault_read(lines[i], data_flip, '0, 1'b1, corrected, uncorrectable);
          data_flip[64 * lane + next] = 1'b0;
          check_flip = '0;
          check_flip[8 * lane + b % 8] = 1'b1;
          check_flip[8 * (lane + 4) + b % 8] = 1'b1;
          fault_read(lines[i], data_flip, check_flip, 1'b1, corrected, uncorrectable);
        end
      end

      // check bits, alone and in adjacent pairs
      for (int word = 0; word < 8; word++) begin
        for (int b = 0; b < 8; b++) begin
          check_flip = '0;
          check_flip[8 * word + b] = 1'b1;
          fault_read(lines[i], '0, check_flip, 1'b0, corrected, uncorrectable);
          check_flip[8 * word + (b + 1) % 8] = 1'b1;
          fault_read(lines[i], '0, check_flip, 1'b1, corrected, uncorrectable);
        end
      end

      expect_reg(REG_CORRECTED, 32'hFFFF, corrected, $sformatf("CORRECTED after the single errors of line %0d", lines[i]));
      expect_reg(REG_UNCORRECTABLE, 32'hFFFF, uncorrectable, $sformatf("UNCORRECTABLE after the double errors of line %0d", lines[i]));
    end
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

    test_scan_clock();
  endtask

  // test mode
  // scan_mode hands every clock domain to scan_clk through its clock mux. scan_en stays low, so no flip-flop
  // shifts and the block keeps its function, while the functional clocks stand still.
  localparam int SCAN_WAIT_CYCLES = 200;

  task automatic enter_test_mode();
    functional_clocks_held = 1'b1;
    #(2.0 * ring_period);
    if (core_clk !== 1'b0 || link_tx_clk !== 1'b0 || link_rx_clk !== 1'b0 || ring_clk !== 1'b0)
      fail("functional clocks did not stop");
    if (link_rx_valid !== 1'b0 || ring_in_valid !== 1'b0 || host_req_valid !== 1'b0 || desc_in_valid !== 1'b0)
      fail("an input was still valid when the functional clocks stopped");
    scan_en = 1'b0;
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    repeat (4) @(posedge scan_clk);
  endtask

  task automatic leave_test_mode();
    scan_clock_on = 1'b0;
    #(2.0 * scan_period);
    scan_mode = 1'b0;
    functional_clocks_held = 1'b0;
    core_wait(4);
  endtask

  task automatic scan_host_request(input bit write, input int line);
    rsp_expect_t expect_rsp;
    logic [31:0] serial;
    int waited;
    serial = 32'd0;
    if (write) begin
      serial = next_serial;
      next_serial++;
    end
    @(negedge scan_clk);
    host_req_valid = 1'b1;
    host_req_write = write;
    host_req_line = line[9:0];
    host_req_wdata = write ? line_data(serial, line[9:0]) : '0;
    waited = 0;
    do begin
      @(posedge scan_clk);
      waited++;
    end while (host_req_ready !== 1'b1 && waited < SCAN_WAIT_CYCLES);
    if (host_req_ready !== 1'b1)
      fail($sformatf("test mode: host_req_ready stayed low for %0d scan_clk cycles", SCAN_WAIT_CYCLES));
    else begin
      host_accepted++;
      if (write)
        accept_write(line[9:0], serial);
      else begin
        expect_rsp.line = line[9:0];
        expect_rsp.serial = shadow[line];
        expect_rsp.mode = 2'd0;
        expect_rsp.word = 3'd0;
        rsp_q.push_back(expect_rsp);
      end
    end
    @(negedge scan_clk);
    host_req_valid = 1'b0;
  endtask

  task automatic scan_host_responses();
    int waited;
    host_rsp_ready = 1'b1;
    waited = 0;
    while (rsp_q.size() > 0 && waited < SCAN_WAIT_CYCLES) begin
      @(posedge scan_clk);
      waited++;
      if (host_rsp_valid === 1'b1)
        check_response();
    end
    if (rsp_q.size() > 0) begin
      fail($sformatf("test mode: %0d host reads not answered in %0d scan_clk cycles", rsp_q.size(), SCAN_WAIT_CYCLES));
      rsp_q.delete();
    end
  endtask

  task automatic scan_expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] request [2];
    logic [31:0] response [2];
    int sent;
    int received;
    int waited;
    request[0] = {2'd1, NODE, address, 16'h0000};
    request[1] = 32'h0;
    sent = 0;
    received = 0;
    waited = 0;
    ring_out_ready = 1'b1;
    @(negedge scan_clk);
    ring_in_valid = 1'b1;
    ring_in_data = request[0];
    while (received < 2 && waited < SCAN_WAIT_CYCLES) begin
      @(posedge scan_clk);
      waited++;
      if (ring_in_valid && ring_in_ready === 1'b1)
        sent++;
      if (ring_out_valid === 1'b1) begin
        response[received] = ring_out_data;
        received++;
      end
      @(negedge scan_clk);
      ring_in_valid = sent < 2;
      ring_in_data = sent < 2 ? request[sent] : 32'h0;
    end
    ring_in_valid = 1'b0;
    if (received < 2)
      fail($sformatf("test mode: no ring response to a read of %s in %0d scan_clk cycles", what, SCAN_WAIT_CYCLES));
    else if (response[0] !== {2'd3, NODE, address, 16'h0000})
      fail($sformatf("test mode: ring response header %h to a read of %s", response[0], what));
    else if ((response[1] & mask) !== (value & mask))
      fail($sformatf("test mode: %s reads %h, expected %h under mask %h", what, response[1], value, mask));
  endtask

  // host and register accesses with every domain on scan_clk
  task automatic test_scan_clock();
    int dirty_line;
    int clean_line;
    int next_seq;

    step("host and register accesses in test mode, clocked by scan_clk alone");
    quiesce();
    reg_write(REG_CONTROL, 0);
    dirty_line = 21;
    clean_line = 333;
    host_write(dirty_line, 0);
    host_drain();
    core_wait(20);
    next_seq = expected_next_seq() + 2;

    enter_test_mode();
    scan_host_request(1'b1, clean_line);
    scan_host_request(1'b0, clean_line);
    scan_host_request(1'b0, dirty_line);
    scan_host_responses();
    scan_expect_reg(REG_NEXT_SEQ, 32'hFFFFF, next_seq, "NEXT_SEQ after a write to a clean line");
    scan_expect_reg(REG_ID, 32'hFFFFFFFF, 32'h4D434345, "ID");
    leave_test_mode();

    step("records of the lines written around test mode");
    reg_write(REG_CONTROL, 1);
    link_settle(3000);
    if (expected_next_seq() != next_seq)
      fail($sformatf("%0d records after test mode, expected %0d", expected_next_seq(), next_seq));
    host_read(clean_line, 0);
    host_read(dirty_line, 0);
    host_drain();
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

    test_stale_scan();
    test_aged_tags();
  endtask

  // the wait-flag scan of the release queue reads a slot in the cycle in which a new descriptor is written
  // into it, or in the cycle before. that result belongs to the old entry, so the new entry must keep waiting.
  task automatic stale_scan_round(input int first_line);
    int base_seq;
    longint released;
    longint start_cycle;

    ack_mode = ACK_NONE;
    reg_write(REG_CONTROL, 0);
    base_seq = expected_next_seq();
    for (int i = 0; i < 256; i++)
      host_write(first_line + i, 0);
    host_drain();

    // the first three fill the head and stop its reads, so the scan then moves one slot every cycle. a
    // descriptor every second cycle moves the write pointer at half that speed, and the scan meets it at
    // every offset within 256 writes.
    for (int i = 0; i < 256; i++) begin
      send_descriptor(first_line + i, 1'b0);
      core_wait(2);
    end
    host_drain();
    core_wait(40);
    expect_waiting(256, "descriptors of dirty lines with the streamer stopped");

    // one ACK at a time, so that a descriptor that lost its wait flag leaves before its own ACK
    reg_write(REG_CONTROL, 1);
    wait_records(base_seq + 256, 4000, "records of the 256 dirty lines");
    for (int i = 0; i < 256; i++) begin
      released = descriptors_released;
      send_flit_now(ack_flit(KIND_ACK, peer_epoch, base_seq + i));
      start_cycle = cycle;
      while (descriptors_released == released && cycle - start_cycle < 64)
        core_wait(1);
      if (descriptors_released == released) begin
        fail($sformatf("descriptor of line %0d not released after the ACK of record %0d", first_line + i, base_seq + i));
        break;
      end
    end
    ack_mode = ACK_PROMPT;
    quiesce();
  endtask

  task automatic test_stale_scan();
    step("descriptors written into the slot that the wait-flag scan is reading");
    quiesce();
    for (int i = 0; i < 8; i++)
      host_write(900 + i, 0);
    quiesce();
    for (int i = 0; i < 256; i++)
      send_descriptor(900 + i % 8, 1'b0);
    wait_released(2000, "descriptors of clean lines ahead of the scan rounds");
    stale_scan_round(256);
    stale_scan_round(512);
  endtask

  // eight descriptors wait for their own records behind desc_out_ready, with tags eight records apart. they reach
  // the head when their tags are 16,388 to 16,444 records behind the acknowledged sequence, so only the wait-flag
  // scan, which cleared them while their tags were in reach, lets them leave.
  task automatic test_aged_tags();
    int first_seq;
    int target;
    int line;
    int count;

    step("descriptors that reach the head with tags 16,388 to 16,444 records old");
    quiesce();
    desc_ready_percent = 0;
    for (int i = 0; i < 5; i++)
      send_descriptor(960 + i, 1'b0);
    host_drain();
    first_seq = expected_next_seq();
    for (int i = 0; i < 8; i++) begin
      host_write(970 + i, 0);
      send_descriptor(970 + i, 1'b1);
      for (int k = 0; k < 7; k++)
        host_write(100 + 7 * i + k, 0);
    end
    host_drain();
    link_settle(4000);

    // every write to a clean line is one record, so the count is topped up until it is exact
    target = first_seq + 16384 + 61;
    line = 0;
    for (int attempt = 0; attempt < 4 && expected_next_seq() < target; attempt++) begin
      count = target - expected_next_seq() - host_q.size();
      for (int n = 0; n < count; n++) begin
        host_write(line, 4);
        line = (line + 1) % 960;
        while (host_q.size() > 1)
          core_wait(1);
      end
      host_drain(1'b0);
      link_settle(4000);
    end
    if (expected_next_seq() != target)
      fail($sformatf("%0d records after the aged descriptors' own, expected %0d", expected_next_seq() - first_seq, target - first_seq));
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, target - 1, "acknowledged sequence with the aged descriptors held");
    expect_waiting(13, "descriptors held by desc_out_ready");

    desc_ready_percent = 100;
    wait_released(64 + 2 * 13, "descriptors whose tags are 16,388 to 16,444 records old");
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
      send_flit_now(taken_ack_flit(peer_expect - 1));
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

  // a loss of lock that restarts the mirror's link as well, so that the mirror forgets its epoch
  localparam int RESTART_ACKED = 49;
  localparam int RESTART_TAKEN = 12;
  localparam int RESTART_LIMIT = 6000;

  task automatic test_mirror_restart();
    int held;
    int damaged;
    int resumes;
    longint start_cycle;
    logic [7:0] epoch;
    logic [31:0] acked;

    step("records 0 to 48 acknowledged, and records 49 to 60 taken by the mirror with their acknowledgments lost");
    for (int i = 0; i < RESTART_ACKED; i++)
      host_write(100 + i, 0);
    host_drain();
    quiesce();
    epoch = peer_epoch;
    resumes = peer_resumes;
    clear_counters();
    ack_mode = ACK_NONE;
    for (int i = 0; i < RESTART_TAKEN; i++) begin
      host_write(200 + i, 0);
      send_descriptor(200 + i, 1'b1);
    end
    host_drain();
    wait_records(RESTART_ACKED + RESTART_TAKEN, 3000, "records taken before the loss of lock");
    core_wait(100);
    expect_waiting(RESTART_TAKEN, "descriptors of the unacknowledged records");

    step("loss of lock: link_tx and link_rx resets of minimum length while the mirror's link restarts");
    tx_reset_request = 4;
    rx_reset_request = 4;
    mirror_link_restart();
    ack_mode = ACK_PROMPT;
    start_cycle = cycle;
    while ((desc_expect_q.size() > 0 || peer_resumes == resumes) && cycle - start_cycle < RESTART_LIMIT)
      core_wait(1);
    if (desc_expect_q.size() > 0 || peer_resumes == resumes) begin
      held = desc_expect_q.size();
      reg_read(REG_ACKED_SEQ, acked);
      fail($sformatf("mirror link restart: %0d of %0d descriptors held %0d cycles after a loss of lock that restarted the mirror's link (ACKED_SEQ %0d, %0d records answered with NAK 0 of epoch %h, no start record with resume)",
                     held, RESTART_TAKEN, RESTART_LIMIT, acked[19:0], records_foreign, epoch));
      finish_run();
    end
    note($sformatf("mirror link restart: replication resumed at record %0d in epoch %h, %0d cycles after the loss of lock",
                   peer_start_seq, peer_epoch, cycle - start_cycle));
    link_settle(4000);
    if (peer_epoch != epoch + 8'd1 || peer_start_seq != RESTART_ACKED)
      fail($sformatf("mirror link restart: resumed in epoch %h at record %0d, expected epoch %h at record %0d",
                     peer_epoch, peer_start_seq, epoch + 8'd1, RESTART_ACKED));
    expect_reg(REG_EPOCH, 32'hFF, epoch + 8'd1, "epoch after the mirror's link restart");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, RESTART_ACKED + RESTART_TAKEN - 1, "acknowledged sequence after the resume");
    expect_reg(REG_STATUS, 32'h2, 32'h2, "start acknowledged after the resume");
    expect_counters("mirror link restart");
    expect_reg(REG_NAKS, 32'hFFFF, 1, "NAK 0 taken once");

    step("replication goes on after the resume");
    for (int i = 0; i < 8; i++) begin
      host_write(300 + i, 0);
      host_write(100 + i, 0);
      send_descriptor(100 + i, 1'b1);
    end
    host_drain();
    wait_released(3000, "descriptors after the resume");
    link_settle(4000);

    step("a second loss of lock, with the first resent record damaged, which the mirror without an epoch leaves unanswered");
    damaged = records_damaged;
    ack_mode = ACK_NONE;
    for (int i = 0; i < 6; i++) begin
      host_write(400 + i, 0);
      send_descriptor(400 + i, 1'b1);
    end
    host_drain();
    wait_records(peer_expect + 6, 3000, "records before the second loss of lock");
    core_wait(100);
    damage_seq = model_acked + 1;
    tx_reset_request = 4;
    rx_reset_request = 4;
    mirror_link_restart();
    ack_mode = ACK_PROMPT;
    wait_released(RESTART_LIMIT, "descriptors after the second loss of lock");
    link_settle(4000);
    if (records_damaged != damaged + 1 || peer_resumes != resumes + 2)
      fail($sformatf("mirror link restart: %0d records damaged and %0d resumes after the second loss of lock, expected 1 and 2",
                     records_damaged - damaged, peer_resumes - resumes));
    expect_reg(REG_EPOCH, 32'hFF, epoch + 8'd2, "epoch after the second resume");
    if (errors > 0)
      finish_run();
  endtask

  // 256 core resets bring the block's 8-bit epoch back to the mirror's own
  localparam int ALIAS_RESETS = 256;
  localparam int ALIAS_LINE = 500;
  localparam int ALIAS_WRITES = 3;
  localparam int ALIAS_GAP = 3000;

  bit alias_watch = 1'b0;

  // a released descriptor of the written lines must find its write applied at the mirror
  always @(posedge core_clk)
    if (alias_watch && desc_out_valid === 1'b1 && desc_out_ready && desc_out_data[9:0] >= ALIAS_LINE
        && desc_out_data[9:0] < ALIAS_LINE + ALIAS_WRITES && mirror[desc_out_data[9:0]] != last_write[desc_out_data[9:0]])
      fail($sformatf("epoch alias (3b): descriptor %h of line %0d released while the mirror holds serial %0d of the line, not the write %0d",
                     desc_out_data, desc_out_data[9:0], mirror[desc_out_data[9:0]], last_write[desc_out_data[9:0]]));

  // a core reset of minimum length and its sweep, with nothing offered to the block
  task automatic bare_core_reset();
    int waited;
    reset_core(24);
    waited = 0;
    while (host_req_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("host_req_ready never rose after a core reset with no request");
        return;
      end
    end
  endtask

  // every sequence that ACKED_SEQ covers must carry a write that the mirror holds
  task automatic expect_applied(input string what);
    logic [31:0] acked;
    int line;
    reg_read(REG_ACKED_SEQ, acked);
    if (acked[19:0] == 20'hFFFFF)
      return;
    for (int seq = 0; seq <= int'(acked[19:0]); seq++) begin
      line = ALIAS_LINE + seq;
      if (seq >= ALIAS_WRITES || last_write[line] == 0)
        fail($sformatf("epoch alias (3b): ACKED_SEQ reads %0d %s, past the records of the writes so far", acked[19:0], what));
      else if (mirror[line] != last_write[line])
        fail($sformatf("epoch alias (3b): ACKED_SEQ reads %0d %s, but the mirror holds serial %0d of line %0d, not its write %0d",
                       acked[19:0], what, mirror[line], line, last_write[line]));
    end
  endtask

  task automatic test_epoch_alias();
    logic [7:0] epoch;
    logic [31:0] acked;
    int line;
    longint sent;

    step("a core reset, and records 0 to 2 of its epoch taken and acknowledged");
    reset_core(24);
    wait_sweep();
    for (int i = 0; i < ALIAS_WRITES; i++)
      host_write(10 + i, 0);
    host_drain();
    quiesce();
    epoch = peer_epoch;

    step("256 core resets of minimum length, each followed by its sweep, with no host write between");
    for (int i = 0; i < ALIAS_RESETS; i++)
      bare_core_reset();
    expect_reg(REG_EPOCH, 32'hFF, epoch, "epoch after 256 core resets");
    clear_counters();

    step("writes of lines 500, 501 and 502, each 3,000 cycles after the record before it left");
    alias_watch = 1'b1;
    for (int k = 0; k < ALIAS_WRITES; k++) begin
      line = ALIAS_LINE + k;
      host_write(line, 0);
      send_descriptor(line, 1'b1);
      host_drain();
      for (int waited = 0; line_sent_serial[line] != last_write[line] && waited < 2000; waited++)
        core_wait(1);
      if (line_sent_serial[line] != last_write[line])
        fail($sformatf("epoch alias: no record of line %0d 2,000 cycles after its write", line));
      sent = line_sent_cycle[line];
      while (cycle < sent + ALIAS_GAP)
        core_wait(1);

      // one host write after the alias: its record must be acknowledged
      if (k == 0) begin
        reg_read(REG_ACKED_SEQ, acked);
        if (acked[19:0] != 20'd0 || desc_expect_q.size() != 0)
          fail($sformatf("epoch alias (3a): after 256 core resets the block's epoch %h is the mirror's again, and the record of the one host write (line %0d) is not acknowledged %0d cycles after it left (ACKED_SEQ %h, %0d descriptors held)",
                         epoch, line, ALIAS_GAP, acked[19:0], desc_expect_q.size()));
      end
      expect_applied($sformatf("%0d cycles after the record of line %0d left", ALIAS_GAP, line));
    end

    step("replication resumed in the next epoch");
    link_settle(4000);
    wait_released(400, "descriptors of lines 500 to 502");
    alias_watch = 1'b0;
    expect_applied("at the end");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, ALIAS_WRITES - 1, "acknowledged sequence after the writes");
    expect_reg(REG_EPOCH, 32'hFF, epoch + 8'd1, "epoch after the aliased start record");
    expect_reg(REG_STATUS, 32'h2, 32'h2, "start acknowledged");
    for (int k = 0; k < ALIAS_WRITES; k++)
      if (mirror[ALIAS_LINE + k] != last_write[ALIAS_LINE + k])
        fail($sformatf("epoch alias: the mirror holds serial %0d of line %0d, not its write %0d", mirror[ALIAS_LINE + k],
                       ALIAS_LINE + k, last_write[ALIAS_LINE + k]));
    expect_counters("epoch alias");
    if (errors > 0)
      finish_run();
  endtask

  // a descriptor's lookup against a host write of its line that was taken after it
  localparam int ORDER_LINE = 885;
  localparam int ORDER_AHEAD = 13;
  localparam int ORDER_BEHIND = 20;
  localparam int ORDER_AT = 14;
  localparam int ORDER_RX_CYCLES = 400;
  localparam int PRESENT_MIN = 9;
  localparam int PRESENT_MAX = 41;
  localparam int ORDER_STOPPED = 10;

  int order_checked = 0;
  int order_worst = 0;

  function automatic int bank_line(input int bank, input int index);
    return bank + BANKS * index;
  endfunction

  // clean writes of bank 1 keep the host queue full from cycle T, the descriptor of line is taken in cycle T + at,
  // and the write of line stands 13 places into the run, so that it is taken a few cycles after the descriptor.
  // with the streamer stopped a held descriptor is counted, not reported.
  task automatic order_trial(input int line, input int at, input bit stopped, output bit late);
    longint base;
    longint first;
    longint handshake;
    longint written;
    longint released;
    int latency;

    base = host_accepted;
    for (int i = 0; i < ORDER_AHEAD + ORDER_BEHIND; i++) begin
      if (i == ORDER_AHEAD)
        host_write(line, 0);
      host_write(bank_line(1, i), 0);
    end
    released = descriptors_released;
    while (host_accepted == base)
      @(negedge core_clk);
    first = cycle;
    while (cycle < first + at - 2)
      @(negedge core_clk);
    send_descriptor(line, 1'b0);
    while (desc_q.size() > 0 || desc_in_valid)
      @(negedge core_clk);
    handshake = desc_expect_q[desc_expect_q.size() - 1].accept_cycle;
    while (descriptors_released == released && cycle - handshake < (stopped ? 200 : 3000))
      @(negedge core_clk);
    written = last_write_cycle[line];
    latency = descriptors_released == released ? -1 : int'(cycle - handshake);
    late = 1'b0;
    if (written > handshake) begin
      order_checked++;
      if (latency > order_worst)
        order_worst = latency;
      late = latency < PRESENT_MIN || latency > PRESENT_MAX;
    end
    note($sformatf("writes of bank 1 from cycle %0d, descriptor of line %0d taken in cycle %0d, write of the line %0d cycles later, presented %0d cycles after its handshake (-1: not within %0d)",
                   first, line, handshake, written - handshake, latency, stopped ? 200 : 3000));
    if (late && !stopped)
      fail($sformatf("lookup overtaken: descriptor of line %0d presented %0d cycles after its handshake, outside %0d to %0d, behind the write of its line taken %0d cycles after it",
                     line, latency, PRESENT_MIN, PRESENT_MAX, written - handshake));
    host_drain();
  endtask

  task automatic test_lookup_order();
    bit late;
    int held;
    int line;

    step("line 885 written, its record acknowledged and retired, with every ACK 400 link_rx cycles after its record");
    ack_delay_ns = ORDER_RX_CYCLES * rx_period;
    host_write(ORDER_LINE, 0);
    host_drain();
    link_settle(4000);

    step("a descriptor of line 885 amid clean writes of bank 1, and a write of line 885 a few cycles behind it");
    for (int at = ORDER_AT - 10; at <= ORDER_AT + 2; at += 2) begin
      order_trial(ORDER_LINE, at, 1'b0, late);
      link_settle(4000);
      core_wait(300);
    end

    step("the same with CONTROL.0 at 0, for ten lines never written");
    held = 0;
    for (int i = 0; i < ORDER_STOPPED; i++) begin
      reg_write(REG_CONTROL, 0);
      line = bank_line(1, 200 + i);
      order_trial(line, ORDER_AT, 1'b1, late);
      if (late)
        held++;
      reg_write(REG_CONTROL, 1);
      link_settle(4000);
      wait_released(3000, "descriptors after stream enable");
      core_wait(300);
    end
    if (held > 0)
      fail($sformatf("lookup overtaken with CONTROL.0 at 0: %0d of %0d descriptors of never-written lines not presented %0d to %0d cycles after their handshake, behind a write of their line taken after them",
                     held, ORDER_STOPPED, PRESENT_MIN, PRESENT_MAX));
    if (order_checked < ORDER_STOPPED)
      fail($sformatf("only %0d descriptors were followed by a write of their line", order_checked));
    note($sformatf("lookup order: %0d descriptors followed by a write of their line, worst presentation %0d cycles after the handshake",
                   order_checked, order_worst));
    ack_delay_ns = 0.0;
    if (errors > 0)
      finish_run();
  endtask

  // reads of random lines offered in every cycle to an idle block
  localparam int RATE_READS = 600;

  task automatic test_read_rate();
    longint base;
    longint first_cycle;
    longint last_cycle;
    longint checked;
    int stalls;
    int first_stall;

    step("every line written, and the block left idle");
    for (int line = 0; line < LINES; line++)
      host_write(line, 0);
    host_drain();
    quiesce();
    core_wait(200);

    step("600 reads of random lines with host_req_valid held high");
    base = host_accepted;
    checked = host_reads_checked;
    for (int i = 0; i < RATE_READS; i++)
      host_read(below(LINES), 0);
    stalls = 0;
    first_stall = -1;
    first_cycle = -1;
    last_cycle = -1;
    while (host_accepted < base + RATE_READS) begin
      @(negedge core_clk);
      if (host_accepted > base && first_cycle < 0)
        first_cycle = cycle;
      if (host_accepted == base + RATE_READS)
        last_cycle = cycle;
      else if (host_accepted > base && host_req_valid && host_req_ready !== 1'b1) begin
        if (first_stall < 0)
          first_stall = int'(host_accepted - base);
        stalls++;
      end
    end
    host_drain();
    $display("FIGURE read_rate_per_cycle %0.3f", real'(RATE_READS) / real'(last_cycle - first_cycle + 1));
    if (last_cycle - first_cycle + 1 != RATE_READS || stalls > 0)
      fail($sformatf("reads at less than one per cycle: %0d reads taken in %0d cycles (%0.3f per cycle), host_req_ready low with a read waiting in %0d cycles, first after read %0d",
                     RATE_READS, last_cycle - first_cycle + 1, real'(RATE_READS) / real'(last_cycle - first_cycle + 1), stalls, first_stall));
    if (host_reads_checked - checked != RATE_READS)
      fail($sformatf("%0d of %0d reads answered", host_reads_checked - checked, RATE_READS));
    if (errors > 0)
      finish_run();
  endtask

  // a copy of the start record sent after a loss of lock on the forward link alone, which restarts the mirror's link
  // while the answers already on the return link still arrive
  localparam int COPY_RETURN_CYCLES = 40;
  localparam int COPY_RESUMED = 20;
  localparam int COPY_RESUMED_LINE = 700;
  localparam int COPY_SETTLE = 2000;
  localparam int COPY_LIMIT = 6000;

  int copy_lines [8] = '{558, 884, 105, 326, 612, 37, 905, 250};
  int copy_base = 0;
  bit copy_watch = 1'b0;
  string copy_what = "start copy";

  // a released descriptor must find the write of its line held by the mirror
  always @(posedge core_clk)
    if (copy_watch && desc_out_valid === 1'b1 && desc_out_ready && mirror[desc_out_data[9:0]] != last_write[desc_out_data[9:0]])
      fail($sformatf("%s: descriptor %h of line %0d released while the mirror holds serial %0d of the line, not the write %0d",
                     copy_what, desc_out_data, desc_out_data[9:0], mirror[desc_out_data[9:0]], last_write[desc_out_data[9:0]]));

  // every sequence that ACKED_SEQ covers must carry a write that the mirror holds
  task automatic expect_copies_held(input int written, input int released, input string when);
    logic [31:0] acked;
    string lost;
    int line;
    reg_read(REG_ACKED_SEQ, acked);
    if (acked[19:0] == 20'hFFFFF)
      return;
    lost = "";
    for (int seq = 0; seq <= int'(acked[19:0]); seq++) begin
      line = seq < copy_base ? COPY_RESUMED_LINE + seq : seq - copy_base < written ? copy_lines[seq - copy_base] : -1;
      if (line < 0) begin
        fail($sformatf("%s: ACKED_SEQ reads %0d %s, past the records of the writes so far", copy_what, acked[19:0], when));
        return;
      end
      if (mirror[line] != last_write[line])
        lost = {lost, $sformatf(" %0d (serial %0d held, %0d written)", line, mirror[line], last_write[line])};
    end
    if (lost != "")
      fail($sformatf("%s: ACKED_SEQ reads %0d %s and %0d descriptors left, past records that the mirror does not hold: lines%s",
                     copy_what, acked[19:0], when, released, lost));
  endtask

  task automatic start_copy_case(input bit resume);
    int held;
    int steps_before;
    longint released;
    longint start_cycle;
    logic [31:0] acked;

    copy_what = resume ? "start copy with resume" : "start copy";
    copy_base = resume ? COPY_RESUMED : 0;
    if (resume) begin
      step("records 0 to 19 acknowledged, then the mirror's link restarts alone");
      for (int i = 0; i < COPY_RESUMED; i++)
        host_write(COPY_RESUMED_LINE + i, 0);
      host_drain();
      quiesce();
      mirror_link_restart();
    end
    clear_counters();
    steps_before = model_epoch_steps;
    released = descriptors_released;
    copy_watch = 1'b1;

    step($sformatf("writes of lines 558, 884, 105 and 326 and a descriptor of line 884, as records %0d to %0d%s, with every answer %0d link_rx_clk cycles on the return link",
                   copy_base, copy_base + 3, resume ? " answered with NAK 0 and sent again at the start of a resumed epoch" : "",
                   COPY_RETURN_CYCLES));
    return_cycles = COPY_RETURN_CYCLES;
    for (int k = 0; k < 4; k++)
      host_write(copy_lines[k], 0);
    send_descriptor(copy_lines[1], 1'b1);
    start_cycle = cycle;
    while (!(peer_has_epoch && peer_start_seq == copy_base && peer_expect == copy_base + 4) && cycle - start_cycle < 3000)
      @(posedge link_tx_clk);
    if (!(peer_has_epoch && peer_start_seq == copy_base && peer_expect == copy_base + 4) || model_start_acked) begin
      fail($sformatf("%s: case not reached: the mirror expects record %0d from start record %0d, start ACK %s", copy_what, peer_expect,
                     peer_start_seq, model_start_acked ? "taken" : "not taken"));
      finish_run();
    end

    step("loss of lock on the forward link right after the last of them left: a link_tx reset of minimum length, and the mirror's link restarts with link_rx running on");
    tx_reset_request = 4;
    for (int waited = 0; waited < 8 && (ack_pending || start_ack_owed); waited++)
      @(posedge link_rx_clk);
    mirror_link_restart();
    damage_seq = copy_base + 1;
    start_cycle = cycle;
    while ((desc_q.size() > 0 || desc_in_valid || desc_expect_q.size() > 0) && cycle - start_cycle < COPY_SETTLE)
      core_wait(1);
    core_wait(200);
    expect_copies_held(4, int'(descriptors_released - released), "after the loss of lock");

    step("four more writes, each followed by a descriptor of its line");
    for (int k = 4; k < 8; k++) begin
      host_write(copy_lines[k], 0);
      send_descriptor(copy_lines[k], 1'b1);
    end
    host_drain();
    start_cycle = cycle;
    while (desc_expect_q.size() > 0 && cycle - start_cycle < COPY_LIMIT)
      core_wait(1);
    if (desc_expect_q.size() > 0) begin
      held = desc_expect_q.size();
      reg_read(REG_ACKED_SEQ, acked);
      fail($sformatf("%s: replication stopped, %0d descriptors held %0d cycles after the last writes, while the mirror %s record %0d and ACKED_SEQ reads %0d",
                     copy_what, held, COPY_LIMIT, peer_has_epoch ? $sformatf("of epoch %h waits for", peer_epoch) : "without an epoch waits for",
                     peer_expect, acked[19:0]));
    end
    expect_copies_held(8, int'(descriptors_released - released), "at the end");
    copy_watch = 1'b0;
    return_cycles = 0;
    if (errors > 0)
      finish_run();

    link_settle(4000);
    if (model_epoch_steps == steps_before)
      fail($sformatf("%s: the loss of lock before the start ACK began no new epoch", copy_what));
    expect_counters(copy_what);
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, copy_base + 7, {copy_what, ": acknowledged sequence at the end"});
    expect_reg(REG_STATUS, 32'h2, 32'h2, {copy_what, ": start acknowledged"});
    note($sformatf("%s: replication resumed in epoch %h at record %0d", copy_what, peer_epoch, peer_start_seq));
    if (errors > 0)
      finish_run();
  endtask

  task automatic test_start_copy();
    start_copy_case(1'b0);
  endtask

  task automatic test_start_copy_resume();
    start_copy_case(1'b1);
  endtask

  // the runs of the faults of releases 3.1 and 4.0, which +mends appends to a test as phases
  string mend_tests [6] = '{"mirror_restart", "epoch_alias", "lookup_order", "read_rate", "start_copy", "start_copy_resume"};

  // a phase starts as a run does, with every domain reset together, so that its sequence, registers and lines start
  // from zero. the block is settled by the checks of the phase before.
  task automatic phase_start();
    foreach (reported[i])
      reported[i] = 1'b0;
    step("core, link and ring resets together, as at power-up");
    tx_reset_request = 6;
    rx_reset_request = 6;
    ring_reset_request = 6;
    reset_core(40);
    wait_sweep();
    expect_reg(REG_STATUS, 32'hF, 32'h1, "status after the sweep");
    expect_reg(REG_NEXT_SEQ, 32'hFFFFF, 32'h0, "next sequence after reset");
    expect_reg(REG_ACKED_SEQ, 32'hFFFFF, 32'hFFFFF, "acknowledged sequence after reset");
    expect_reg(REG_EPOCH, 32'hFF, dut_epoch, "epoch after reset");
  endtask

  task automatic run_phases();
    string name;
    name = test_name;
    foreach (mend_tests[i]) begin
      test_name = mend_tests[i];
      phase_start();
      run_test(test_name);
      final_checks();
    end
    test_name = name;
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
      "mirror_restart": test_mirror_restart();
      "epoch_alias": test_epoch_alias();
      "lookup_order": test_lookup_order();
      "read_rate": test_read_rate();
      "start_copy": test_start_copy();
      "start_copy_resume": test_start_copy_resume();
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
      line_sent_serial[line] = 0;
      line_sent_cycle[line] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_seq[slot] = -1;
      sighted_seq[slot] = -1;
      sighted_resets[slot] = -1;
      ring_done[slot] = 1'b0;
    end
    watchdog_us = test_watchdog_us(test_name);
    if ($test$plusargs("mends"))
      foreach (mend_tests[i])
        watchdog_us += test_watchdog_us(mend_tests[i]);
    power_up();
    run_test(test_name);
    final_checks();
    if ($test$plusargs("mends"))
      run_phases();
    finish_run();
  end

endmodule
