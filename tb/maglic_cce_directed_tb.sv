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

  // the port holds four requests and five read responses
  localparam int PORT_REQUESTS = 4;
  localparam int PORT_READS = 6;
  localparam int PORT_WRITES = 300;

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
    bench.send_descriptor(line, 1'b1);
    bench.wait_records(base + PORT_WRITES, 6 * PORT_WRITES, "records of the writes ahead of a held read");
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
