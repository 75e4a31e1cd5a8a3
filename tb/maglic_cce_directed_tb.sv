`timescale 1ns/1ps

module maglic_cce_directed_tb;

  maglic_cce_tb bench ();

  // a lookup is taken at most 34 cycles after the desc_in handshake, and a descriptor that needs no wait is presented
  // on desc_out_valid 7 cycles after its lookup
  localparam int LOOKUP_BOUND = 34;
  localparam int GRANT_TO_OUT = 7;

  // the specification's release bound after a registered acknowledgment
  localparam int RELEASE_CYCLES = 5;

  // a register read that has waited 2,000 ring cycles fails once ring_out_ready returns, so the run ends well before
  localparam int HOLD_LIMIT = 1800;

  localparam int HOT_WRITES = 800;
  localparam int HELD_RECORDS = 240;
  localparam int STREAM_WRITES = 120;

  // the last covered write leaves the host queue by 18 cycles after the descriptor's handshake
  localparam int COVER_BOUND = 18;
  localparam int COVER_START = 40;
  localparam int COVER_AHEAD = 12;

  // the port holds four requests and six read responses, so with host_rsp_ready low the seventh read waits in the
  // port and holds the writes behind it
  localparam int PORT_REQUESTS = 4;
  localparam int PORT_RESPONSES = 6;
  localparam int PORT_READS = PORT_RESPONSES + 1;
  localparam int PORT_WRITES = 300;

  // the read stays held for eight records' time after the records ahead of it, so that a record of the write
  // behind it would be seen
  localparam int HELD_EXTRA = 40;

  // port monitor
  typedef struct {
    logic [47:0] data;
    longint arrival;
    bit written;
    logic [31:0] required;
    longint covered;
    bit reported;
  } lookup_t;

  lookup_t waiting[$];
  bit watching = 1'b0;
  longint tick = 0;
  int measured = 0;
  int wait_max = 0;
  int written_checked = 0;

  // write behind a read held for room for its response
  int held_line = -1;
  logic [31:0] held_serial;

  // covered write in a full host queue
  longint accepted = 0;
  int cover_line = -1;
  longint cover_accepted = -1;
  longint cover_arrival = -1;
  int cover_checked = 0;
  int cover_wait_max = 0;

  task automatic released();
    lookup_t head;
    int wait_cycles;
    if (waiting.size() == 0)
      return;
    head = waiting.pop_front();
    if (head.written) begin
      written_checked++;
      return;
    end
    wait_cycles = int'(tick - head.arrival) - GRANT_TO_OUT;
    measured++;
    if (wait_cycles > wait_max)
      wait_max = wait_cycles;
    if (wait_cycles > LOOKUP_BOUND)
      bench.fail($sformatf("descriptor %h of line %0d waited %0d cycles for its lookup, bound %0d",
                           head.data, head.data[9:0], wait_cycles, LOOKUP_BOUND));
    else if (tick - head.arrival > bench.LOOKUP_CYCLES + RELEASE_CYCLES + bench.CROSSING_CYCLES)
      bench.fail($sformatf("descriptor %h of line %0d left %0d cycles after it was taken, beyond the release allowance of %0d",
                           head.data, head.data[9:0], tick - head.arrival,
                           bench.LOOKUP_CYCLES + RELEASE_CYCLES + bench.CROSSING_CYCLES));
  endtask

  // a descriptor of a written line may cover the writes taken up to its lookup, and then waits for their
  // acknowledgment
  task automatic check_written(inout lookup_t entry);
    logic [9:0] line;
    longint deadline;
    line = entry.data[9:0];
    if (tick == entry.arrival + LOOKUP_BOUND + 1)
      entry.required = bench.last_write[line];
    if (tick <= entry.arrival + LOOKUP_BOUND + 1 || entry.reported)
      return;
    if (entry.covered < 0 && bench.acked_serial[line] >= entry.required)
      entry.covered = tick;
    if (entry.covered < 0)
      return;
    deadline = entry.covered + RELEASE_CYCLES + bench.CROSSING_CYCLES;
    if (entry.arrival + LOOKUP_BOUND + GRANT_TO_OUT > deadline)
      deadline = entry.arrival + LOOKUP_BOUND + GRANT_TO_OUT;
    if (tick > deadline) begin
      entry.reported = 1'b1;
      bench.fail($sformatf("descriptor %h of written line %0d not released %0d cycles after it was taken and %0d after write %0d was acknowledged",
                           entry.data, line, tick - entry.arrival, tick - entry.covered, entry.required));
    end
  endtask

  // the port takes a request only when its queue has room, so with requests offered in every cycle the fourth one
  // taken after the covered write shows the cycle after that write left
  task automatic check_cover();
    int left;
    if (cover_arrival < 0) begin
      bench.fail($sformatf("write of line %0d left the host queue before its descriptor arrived", cover_line));
      return;
    end
    left = int'(tick - cover_arrival) - 1;
    cover_checked++;
    if (left > cover_wait_max)
      cover_wait_max = left;
    if (left > COVER_BOUND)
      bench.fail($sformatf("covered write of line %0d left the host queue %0d cycles after the descriptor was taken, bound %0d",
                           cover_line, left, COVER_BOUND));
  endtask

  always @(posedge bench.core_clk) begin
    lookup_t entry;
    if (watching) begin
      tick++;
      if (bench.host_req_valid && bench.host_req_ready === 1'b1) begin
        accepted++;
        if (cover_line >= 0 && cover_accepted < 0 && bench.host_req_write && int'(bench.host_req_line) == cover_line) begin
          cover_accepted = accepted;
          bench.send_descriptor(cover_line, 1'b0);
        end else if (cover_accepted >= 0 && accepted == cover_accepted + PORT_REQUESTS) begin
          check_cover();
          cover_line = -1;
          cover_accepted = -1;
          cover_arrival = -1;
        end
      end
      if (held_line >= 0 && bench.record_serial[held_line] >= held_serial) begin
        bench.fail($sformatf("record of the write of line %0d arrived while the %0d reads ahead of it waited for host_rsp_ready, though the port holds %0d responses",
                             held_line, PORT_READS, PORT_RESPONSES));
        held_line = -1;
      end
      if (cover_accepted >= 0 && cover_arrival < 0 && bench.desc_in_valid && bench.desc_in_ready === 1'b1
          && int'(bench.desc_in_data[9:0]) == cover_line)
        cover_arrival = tick;
      if (bench.desc_out_valid === 1'b1 && bench.desc_out_ready)
        released();
      if (bench.desc_in_valid && bench.desc_in_ready === 1'b1) begin
        entry.data = bench.desc_in_data;
        entry.arrival = tick;
        entry.written = bench.last_write[bench.desc_in_data[9:0]] != 0;
        entry.required = 32'hFFFFFFFF;
        entry.covered = -1;
        entry.reported = 1'b0;
        waiting.push_back(entry);
      end
      foreach (waiting[i])
        if (waiting[i].written)
          check_written(waiting[i]);
    end
  end

  // stimulus
  task automatic wait_released(input int limit, input string what);
    longint start;
    start = tick;
    while (waiting.size() > 0 || bench.desc_q.size() > 0 || bench.desc_in_valid) begin
      bench.core_wait(1);
      if (tick - start > limit) begin
        bench.fail($sformatf("%s: %0d descriptors still waiting after %0d cycles", what, waiting.size(), limit));
        return;
      end
    end
  endtask

  // pairs of descriptors into the bank while the host still has more than a few writes queued
  task automatic pairs(input int bank, input bit with_hot, input int hot, input int first_clean);
    int pair;
    int clean;
    pair = 0;
    clean = first_clean;
    while (bench.host_q.size() > 40) begin
      wait_released(4 * HOT_WRITES, "lookup pair");
      bench.core_wait(3 + pair % 5);
      bench.send_descriptor(bank + bench.BANKS * clean, 1'b0);
      if (with_hot && pair % 2 == 0)
        bench.send_descriptor(hot, 1'b0);
      else
        bench.send_descriptor(bank + bench.BANKS * (clean + 1), 1'b0);
      clean = clean + 2 < 511 ? clean + 2 : first_clean;
      pair++;
    end
  endtask

  task automatic hot_line_run(input int line, input int gap);
    for (int i = 0; i < HOT_WRITES; i++)
      bench.host_write(line, gap);
    pairs(line % bench.BANKS, 1'b1, line, 450);
    bench.host_drain();
    wait_released(4 * HOT_WRITES, "descriptors behind the hot line");
  endtask

  // a cumulative ACK of a nearly full log starts a retire walk that is urgent until half the log is free
  task automatic retire_run(input int bank);
    int base;
    bench.link_settle(4000);
    bench.ack_mode = bench.ACK_NONE;
    base = bench.peer_expect;
    for (int i = 0; i < HELD_RECORDS; i++)
      bench.host_write(bank + bench.BANKS * i, 0);
    bench.host_drain();
    bench.wait_records(base + HELD_RECORDS, 4000, "records held for the retire walk");
    for (int i = 0; i < STREAM_WRITES; i++)
      bench.host_write(bank + bench.BANKS * (HELD_RECORDS + i), 0);
    bench.send_flit_now(bench.ack_flit(bench.KIND_ACK, bench.peer_epoch, bench.peer_expect - 1));
    covered_write(bank);
    pairs(bank, 1'b0, 0, 450);
    bench.host_drain();
    wait_released(2000, "descriptors beside the retire walk");
    bench.ack_mode = bench.ACK_PROMPT;
    bench.schedule_ack(1'b1);
  endtask

  // once the walk is urgent, a descriptor alone in the gate covers one of the clean writes of bank 0 with three more
  // such writes ahead of it in the host queue. one acknowledgment of the records up to that write's own then lets
  // the descriptor leave ahead of the pairs.
  task automatic covered_write(input int bank);
    longint start;
    int line;
    bench.core_wait(COVER_START);
    if (bench.host_q.size() <= COVER_AHEAD + PORT_REQUESTS) begin
      bench.fail("too few writes left for the covered write");
      return;
    end
    line = bench.host_q[COVER_AHEAD].line;
    cover_line = line;
    start = tick;
    while (cover_line >= 0) begin
      bench.core_wait(1);
      if (tick - start > 400) begin
        bench.fail($sformatf("covered write of line %0d not timed", cover_line));
        cover_line = -1;
      end
    end
    start = tick;
    while (bench.record_serial[line] < bench.last_write[line]) begin
      bench.core_wait(1);
      if (tick - start > 2000) begin
        bench.fail($sformatf("no record of the covered write of line %0d", line));
        return;
      end
    end
    bench.send_flit_now(bench.ack_flit(bench.KIND_ACK, bench.peer_epoch, bench.peer_expect - 1));
  endtask

  // a read held at the port stops the host writes behind it, and a descriptor of such a write makes retires lose
  // their lead while it waits. the log must still take the records of the writes ahead of the read, whatever the
  // walk left behind in the steps before.
  task automatic held_read(input int first_line);
    int base;
    int line;
    base = bench.peer_expect;
    bench.host_rsp_ready_percent = 0;
    for (int i = 0; i < PORT_WRITES; i++)
      bench.host_write(first_line + i, 0);
    for (int i = 0; i < PORT_READS; i++)
      bench.host_read(first_line + i, 0);
    line = first_line + PORT_WRITES;
    bench.host_write(line, 0);
    held_line = line;
    held_serial = bench.host_q[bench.host_q.size() - 1].serial;
    bench.send_descriptor(line, 1'b1);
    bench.wait_records(base + PORT_WRITES, 6 * PORT_WRITES, "records of the writes ahead of a held read");
    bench.core_wait(HELD_EXTRA);
    held_line = -1;
    bench.host_rsp_ready_percent = 100;
    bench.host_drain();
    wait_released(400, "descriptor of the write behind a held read");
  endtask

  task automatic lookup_run();
    string name;

    // power-up makes six register accesses, and the ring test's first read waits while ring_out_ready is held low
    wait (bench.ring_next_ticket == 8);
    bench.ring_ready_percent = 0;
    name = bench.test_name;
    bench.test_name = "lookup";
    while (bench.host_req_ready !== 1'b1)
      bench.core_wait(1);
    fork
      begin
        bench.ring_wait(HOLD_LIMIT);
        bench.fail($sformatf("lookup run still busy after %0d ring cycles", HOLD_LIMIT));
        bench.finish_run();
      end
    join_none
    watching = 1'b1;

    bench.step("hot line rewritten every cycle, with lookups of its bank two at a time");
    hot_line_run(1 + bench.BANKS * 150, 0);
    bench.step("hot line rewritten every second cycle, with lookups of its bank two at a time");
    hot_line_run(1 + bench.BANKS * 151, 1);
    bench.step("clean writes and urgent retires on bank 0, with lookups of that bank two at a time");
    retire_run(0);
    bench.link_settle(4000);
    bench.step("records of both banks while a read is held at the host port and a descriptor covers the write behind it");
    held_read(600);
    bench.link_settle(4000);
    wait_released(200, "lookup run");

    watching = 1'b0;
    disable fork;
    if (measured == 0 || written_checked == 0)
      bench.fail("no lookup was measured");
    if (cover_checked == 0)
      bench.fail("no covered write was timed");
    $display("FIGURE lookup_wait_max %0d", wait_max);
    $display("FIGURE covered_write_wait_max %0d", cover_wait_max);
    bench.note($sformatf("lookup run: %0d descriptors of clean lines measured, worst wait %0d cycles; %0d of written lines released",
                         measured, wait_max, written_checked));
    bench.test_name = name;
    bench.ring_ready_percent = 100;
  endtask

  // simplex release, CONTROL bit 1
  localparam logic [31:0] CONTROL_HOLD = 32'h1;
  localparam logic [31:0] CONTROL_SIMPLEX = 32'h3;
  localparam logic [31:0] CONTROL_BITS = 32'h3;

  // descriptors that the gate has already moved into its two output registers still leave once the bit is cleared
  localparam int OUTPUT_REGISTERS = 2;

  localparam int WAITING_LINES = 12;
  localparam int PROMPT_LINES = 4;
  localparam int HELD_LINES = 6;
  localparam int STREAM_LINES = 8;
  localparam int STREAM_DESCRIPTORS = 40;
  localparam int STREAM_LEAD = 10;
  localparam int ACK_LINES = 16;
  localparam int ACK_TRIALS = 2;
  localparam int QUEUE_SLOTS = 256;
  localparam int QUEUE_LINES = 8;
  localparam int QUEUE_EXTRA = 4;
  localparam int CUT_OFFSETS = 6;
  localparam int LONG_CORE_RESET = 160;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    int ticket;
    bit take;
    logic [1:0] error_expect;
  } ring_packet_t;

  bit simplex_cover = 1'b0;
  logic [31:0] simplex_required [logic [47:0]];
  int simplex_line = 200;
  int clean_latency = -1;
  int simplex_released = 0;
  int first_release_worst = 0;
  int cuts_taken = 0;
  int cuts_dropped = 0;

  // while the bit is 1, or its write is on the way, every descriptor in the bench's expectation counts as covered.
  // each requirement is kept, so that it can be restored when the bit returns to 0.
  task automatic cover_waiting();
    foreach (bench.desc_expect_q[i])
      if (bench.desc_expect_q[i].required != 0) begin
        simplex_required[bench.desc_expect_q[i].data] = bench.desc_expect_q[i].required;
        bench.desc_expect_q[i].required = 0;
      end
  endtask

  task automatic restore_waiting(input int released);
    foreach (bench.desc_expect_q[i])
      if (i >= released && simplex_required.exists(bench.desc_expect_q[i].data))
        bench.desc_expect_q[i].required = simplex_required[bench.desc_expect_q[i].data];
  endtask

  always @(negedge bench.core_clk)
    if (simplex_cover)
      cover_waiting();

  function automatic bit ring_queued(input int ticket);
    foreach (bench.ring_q[i])
      if (bench.ring_q[i].ticket == ticket)
        return 1'b1;
    return 1'b0;
  endfunction

  // the bench sees the ring and not the core cycle of the register write, so a write is timed from the core cycle
  // after the node has taken its data word, the earliest in which it can take effect
  task automatic control_post(input logic [31:0] value, output int ticket, output longint taken);
    bench.ring_post({2'd2, bench.NODE, bench.REG_CONTROL, 16'h0}, value, 1'b1, 2'd0, ticket);
    do
      @(negedge bench.ring_clk);
    while (ring_queued(ticket));
    @(negedge bench.core_clk);
    taken = bench.cycle;
  endtask

  task automatic control_finish(input int ticket, input string what);
    bench.ring_finish(ticket, what);
    if (bench.ring_error[ticket % bench.SLOTS])
      bench.fail($sformatf("%s: CONTROL write answered with the error bit", what));
  endtask

  // with desc_out_ready high, the descriptors that wait when the write is taken leave in order, the first within
  // the release bound and the crossing allowance, and each later one within the release bound of the one before
  task automatic drain(input int count, input longint start, input string what);
    longint previous;
    longint released;
    int limit;
    previous = start;
    released = bench.descriptors_released;
    for (int n = 0; n < count; n++) begin
      limit = n == 0 ? RELEASE_CYCLES + bench.CROSSING_CYCLES : RELEASE_CYCLES;
      while (bench.descriptors_released == released) begin
        @(negedge bench.core_clk);
        if (bench.cycle - previous > limit) begin
          bench.fail($sformatf("%s: descriptor %0d of %0d not released %0d cycles after %s", what, n + 1, count, limit,
                               n == 0 ? "the write was taken" : "the one before"));
          return;
        end
      end
      released++;
      if (n == 0 && bench.cycle - previous > first_release_worst)
        first_release_worst = int'(bench.cycle - previous);
      previous = bench.cycle;
      simplex_released++;
    end
  endtask

  task automatic set_simplex(input string what);
    int ticket;
    longint taken;
    int count;
    control_post(CONTROL_SIMPLEX, ticket, taken);
    simplex_cover = 1'b1;
    cover_waiting();
    count = bench.desc_expect_q.size();
    fork
      drain(count, taken, what);
      control_finish(ticket, what);
    join
  endtask

  // the requirements come back once the write has been answered, for the descriptors still waiting behind those
  // already past the gate
  task automatic clear_simplex(input int released, input string what);
    int ticket;
    longint taken;
    control_post(CONTROL_HOLD, ticket, taken);
    control_finish(ticket, what);
    simplex_cover = 1'b0;
    restore_waiting(released);
  endtask

  task automatic wait_taken();
    while (bench.desc_q.size() > 0 || bench.desc_in_valid)
      bench.core_wait(1);
  endtask

  function automatic int fresh_line();
    simplex_line++;
    return simplex_line - 1;
  endfunction

  // lines written once each, with their records on the link and not acknowledged
  task automatic write_lines(input int count, output int lines [$]);
    int base;
    base = bench.expected_next_seq();
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(fresh_line());
      bench.host_write(lines[i], 0);
    end
    bench.host_drain();
    bench.wait_records(base + count, 2000, "records of the written lines");
  endtask

  task automatic acknowledge_all();
    bench.acknowledge_taken();
  endtask

  // cycles from the desc_in handshake to the desc_out transfer of a descriptor alone in the block
  task automatic lone_latency(input int line, output int latency);
    longint released;
    longint accepted;
    released = bench.descriptors_released;
    bench.send_descriptor(line, 1'b0);
    wait_taken();
    accepted = bench.desc_expect_q[bench.desc_expect_q.size() - 1].accept_cycle;
    latency = -1;
    while (bench.descriptors_released == released && bench.cycle - accepted < 200)
      @(negedge bench.core_clk);
    if (bench.descriptors_released != released)
      latency = int'(bench.cycle - accepted);
  endtask

  task automatic expect_prompt(input int line, input string what);
    int latency;
    lone_latency(line, latency);
    if (latency < 0)
      bench.fail($sformatf("%s: descriptor of line %0d not released 200 cycles after its handshake", what, line));
    else if (latency != clean_latency)
      bench.fail($sformatf("%s: descriptor of line %0d left %0d cycles after its handshake, a clean line's %0d",
                           what, line, latency, clean_latency));
  endtask

  task automatic expect_held(input int line, input string what);
    bench.send_descriptor(line, 1'b0);
    wait_taken();
    bench.core_wait(100);
    bench.expect_waiting(1, what);
  endtask

  // a release from a full queue frees a place for the handshake two cycles after its transfer
  task automatic expect_queue_reopens();
    longint released;
    longint transfer;
    released = bench.descriptors_released;
    while (bench.descriptors_released == released)
      @(negedge bench.core_clk);
    transfer = bench.cycle;
    if (bench.desc_in_ready !== 1'b0)
      bench.fail("desc_in_ready rose in the cycle of the first release from a full queue");
    @(negedge bench.core_clk);
    if (bench.desc_in_ready !== 1'b1)
      bench.fail("desc_in_ready not high two cycles after the first release from a full queue");
  endtask

  task automatic simplex_run();
    string name;
    ring_packet_t held;
    int lines [$];
    int ticket;
    int acks_before;
    int base;
    longint released;
    logic [31:0] value;
    logic [31:0] result;
    bit error;

    // power-up's last register read waits at the ring master until the phase ends, and the phase ends with a core
    // reset, so that the read finds the block as a reset leaves it. the read is posted at a ring edge, at which the
    // ring master may already have raised ring_in_valid for it, so valid is taken back before an edge samples it.
    wait (bench.ring_next_ticket == 7);
    #0.001;
    if (bench.ring_q.size() != 1 || bench.ring_second_word) begin
      bench.fail("power-up's last register read is not alone at the ring master");
      bench.finish_run();
    end
    held = bench.ring_q.pop_front();
    bench.ring_in_valid = 1'b0;
    name = bench.test_name;
    bench.test_name = "simplex";
    fork
      begin
        bench.ring_wait(HOLD_LIMIT);
        bench.fail($sformatf("simplex run still busy after %0d ring cycles", HOLD_LIMIT));
        bench.finish_run();
      end
    join_none
    bench.ack_mode = bench.ACK_NONE;

    bench.step("bit 1 after power-up, and the release time of a clean line's descriptor");
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after power-up");
    bench.reg_write(bench.REG_ID, CONTROL_SIMPLEX);
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after a write to ID");
    lone_latency(fresh_line(), clean_latency);
    if (clean_latency < GRANT_TO_OUT + 2 || clean_latency > LOOKUP_BOUND + GRANT_TO_OUT)
      bench.fail($sformatf("descriptor of a clean line left %0d cycles after its handshake", clean_latency));

    bench.step("descriptors of written lines wait with acknowledgments withheld, and leave once bit 1 is set");
    write_lines(WAITING_LINES, lines);
    foreach (lines[i])
      bench.send_descriptor(lines[i], 1'b0);
    wait_taken();
    bench.core_wait(100);
    bench.expect_waiting(WAITING_LINES, "descriptors of unacknowledged lines");
    set_simplex("waiting descriptors after bit 1 was set");
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL with bit 1 set");

    bench.step("descriptors of unacknowledged lines leave as a clean line's does");
    for (int i = 0; i < PROMPT_LINES; i++)
      expect_prompt(lines[i], "simplex release");
    bench.host_write(lines[PROMPT_LINES], 0);
    bench.host_drain();
    expect_prompt(lines[PROMPT_LINES], "simplex release of a line rewritten before its record");

    bench.step("stream enable and bit 1 written and read apart, and other writes leave bit 1 alone");
    bench.reg_write(bench.REG_RECORDS, 32'h0);
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL after a write to RECORDS");
    bench.reg_write(bench.REG_CONTROL, 32'h2);
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, 32'h2, "CONTROL with stream enable clear");
    bench.reg_write(bench.REG_CONTROL, CONTROL_SIMPLEX);
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL with both bits set");

    bench.step("bit 1 cleared while desc_out_ready holds descriptors looked up with it set");
    bench.desc_ready_percent = 0;
    write_lines(HELD_LINES, lines);
    foreach (lines[i])
      bench.send_descriptor(lines[i], 1'b0);
    wait_taken();
    bench.core_wait(60);
    clear_simplex(OUTPUT_REGISTERS, "bit 1 cleared behind desc_out_ready");
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL with bit 1 cleared");
    bench.desc_ready_percent = 100;
    bench.core_wait(200);
    bench.expect_waiting(HELD_LINES - OUTPUT_REGISTERS, "descriptors held again after bit 1 was cleared");
    acknowledge_all();
    bench.wait_released(RELEASE_CYCLES + bench.CROSSING_CYCLES + 2 * HELD_LINES, "held descriptors after their acknowledgment");

    bench.step("bit 1 set and cleared while a descriptor is taken in every cycle");
    write_lines(STREAM_LINES, lines);
    for (int i = 0; i < STREAM_DESCRIPTORS; i++)
      bench.send_descriptor(lines[i % STREAM_LINES], 1'b0);
    while (bench.desc_q.size() > STREAM_DESCRIPTORS - STREAM_LEAD)
      bench.core_wait(1);
    set_simplex("descriptors taken around the write of bit 1");
    bench.wait_released(400, "descriptors taken around the write of bit 1");
    for (int i = 0; i < STREAM_DESCRIPTORS; i++)
      bench.send_descriptor(lines[i % STREAM_LINES], 1'b0);
    while (bench.desc_q.size() > STREAM_DESCRIPTORS - STREAM_LEAD)
      bench.core_wait(1);
    clear_simplex(0, "descriptors taken around the clearing of bit 1");
    wait_taken();
    bench.core_wait(100);
    if (bench.desc_expect_q.size() == 0)
      bench.fail("no descriptor held after bit 1 was cleared");
    acknowledge_all();
    bench.wait_released(400, "descriptors held after the clearing of bit 1");

    bench.step("bit 1 set while acknowledgments release descriptors one at a time");
    for (int trial = 0; trial < ACK_TRIALS; trial++) begin
      write_lines(ACK_LINES, lines);
      base = bench.peer_expect - ACK_LINES;
      foreach (lines[i])
        bench.send_descriptor(lines[i], 1'b0);
      wait_taken();
      bench.core_wait(60);
      bench.expect_waiting(ACK_LINES, "descriptors of lines acknowledged one at a time");
      acks_before = bench.acks_sent;
      for (int i = 0; i < ACK_LINES; i++)
        bench.inject_q.push_back(bench.ack_flit(bench.KIND_ACK, bench.peer_epoch, base + i));
      while (bench.acks_sent < acks_before + 1 + trial)
        @(posedge bench.link_rx_clk);
      set_simplex("descriptors released by acknowledgments and by bit 1");
      bench.wait_released(200, "descriptors released by acknowledgments and by bit 1");
      clear_simplex(0, "bit 1 cleared after the acknowledgments");
    end

    bench.step("bit 1 set with the release queue full");
    write_lines(QUEUE_LINES, lines);
    for (int i = 0; i < QUEUE_SLOTS + QUEUE_EXTRA; i++)
      bench.send_descriptor(lines[i % QUEUE_LINES], 1'b0);
    while (bench.desc_q.size() > QUEUE_EXTRA)
      bench.core_wait(1);
    bench.core_wait(50);
    bench.expect_waiting(QUEUE_SLOTS, "descriptors in a full release queue");
    if (bench.desc_in_ready !== 1'b0)
      bench.fail("desc_in_ready high with the release queue full");
    fork
      set_simplex("descriptors of a full release queue");
      expect_queue_reopens();
    join
    bench.wait_released(100, "descriptors behind a full release queue");

    bench.step("a ring reset keeps bit 1");
    bench.ring_reset_request = 4;
    bench.ring_wait(10);
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL across a ring reset");
    write_lines(1, lines);
    expect_prompt(lines[0], "simplex release after a ring reset");

    // a write that a ring reset cuts is carried out or dropped whole, and the descriptors follow what CONTROL reads
    bench.step("a CONTROL write cut by a ring reset in each ring cycle from its posting");
    for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
      value = simplex_cover ? CONTROL_HOLD : CONTROL_SIMPLEX;
      bench.ring_post({2'd2, bench.NODE, bench.REG_CONTROL, 16'h0}, value, 1'b1, 2'd0, ticket);
      repeat (offset)
        @(posedge bench.ring_clk);
      bench.ring_reset_request = 4;
      bench.ring_wait(6);
      bench.ring_finish(ticket, "a CONTROL write cut by a ring reset");
      bench.reg_read(bench.REG_CONTROL, result);
      if ((result & CONTROL_BITS) === value)
        cuts_taken++;
      else if (result[0] === 1'b1 && result[1] === simplex_cover)
        cuts_dropped++;
      else
        bench.fail($sformatf("CONTROL reads %h after a write of %h cut by a ring reset", result, value));
      simplex_cover = result[1] === 1'b1;
      write_lines(1, lines);
      if (simplex_cover)
        expect_prompt(lines[0], "simplex release after a write cut by a ring reset");
      else begin
        expect_held(lines[0], "descriptor held after a write cut by a ring reset");
        acknowledge_all();
        bench.wait_released(RELEASE_CYCLES + bench.CROSSING_CYCLES, "descriptor after its acknowledgment");
      end
    end

    bench.step("a core reset clears bit 1");
    if (!simplex_cover)
      set_simplex("bit 1 set before a core reset");
    bench.reset_core(24);
    bench.wait_sweep();
    simplex_cover = 1'b0;
    simplex_required.delete();
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after a core reset");
    write_lines(1, lines);
    expect_held(lines[0], "descriptor of an unacknowledged line after a core reset");

    bench.step("a CONTROL write while the core is in reset is not carried out");
    bench.core_reset_request = LONG_CORE_RESET;
    bench.core_wait(40);
    bench.core_in_long_reset = 1'b1;
    bench.reg_access(1'b1, bench.REG_CONTROL, CONTROL_SIMPLEX, 2'd1, result, error);
    bench.core_in_long_reset = 1'b0;
    while (bench.core_rst_n !== 1'b1)
      bench.core_wait(1);
    bench.wait_sweep();
    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after a write during a core reset");

    disable fork;
    bench.note($sformatf("simplex run: %0d descriptors released by bit 1, the first of each group at most %0d cycles after the write was taken; descriptors of clean lines out %0d cycles after their handshake; writes cut by a ring reset %0d carried out, %0d dropped",
                         simplex_released, first_release_worst, clean_latency, cuts_taken, cuts_dropped));
    bench.ack_mode = bench.ACK_PROMPT;
    bench.test_name = name;
    bench.ring_q.push_back(held);
  endtask

  initial begin
    if ($test$plusargs("simplex")) begin
      #1;
      if (bench.test_name != "cases") begin
        bench.fail("the simplex run goes ahead of the cases test alone");
        bench.finish_run();
      end
      simplex_run();
    end
  end

  initial begin
    if ($test$plusargs("lookup")) begin
      #1;
      if (bench.test_name != "ring") begin
        bench.fail("the lookup run goes ahead of the ring test alone");
        bench.finish_run();
      end
      lookup_run();
    end
  end

endmodule
