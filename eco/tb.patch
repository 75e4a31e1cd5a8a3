--- a/tb/maglic_cce_directed_tb.sv
+++ b/tb/maglic_cce_directed_tb.sv
@@ -313,6 +313,427 @@
     bench.ring_ready_percent = 100;
   endtask
 
+  // simplex release, CONTROL bit 1
+  localparam logic [31:0] CONTROL_HOLD = 32'h1;
+  localparam logic [31:0] CONTROL_SIMPLEX = 32'h3;
+  localparam logic [31:0] CONTROL_BITS = 32'h3;
+
+  // descriptors that the gate has already moved into its two output registers still leave once the bit is cleared
+  localparam int OUTPUT_REGISTERS = 2;
+
+  localparam int WAITING_LINES = 12;
+  localparam int PROMPT_LINES = 4;
+  localparam int HELD_LINES = 6;
+  localparam int STREAM_LINES = 8;
+  localparam int STREAM_DESCRIPTORS = 40;
+  localparam int STREAM_LEAD = 10;
+  localparam int ACK_LINES = 16;
+  localparam int ACK_TRIALS = 2;
+  localparam int QUEUE_SLOTS = 256;
+  localparam int QUEUE_LINES = 8;
+  localparam int QUEUE_EXTRA = 4;
+  localparam int CUT_OFFSETS = 6;
+  localparam int LONG_CORE_RESET = 160;
+
+  typedef struct packed {
+    logic [31:0] header;
+    logic [31:0] data;
+    int ticket;
+    bit take;
+    logic [1:0] error_expect;
+  } ring_packet_t;
+
+  bit simplex_cover = 1'b0;
+  logic [31:0] simplex_required [logic [47:0]];
+  int simplex_line = 200;
+  int clean_latency = -1;
+  int simplex_released = 0;
+  int first_release_worst = 0;
+  int cuts_taken = 0;
+  int cuts_dropped = 0;
+
+  // while the bit is 1, or its write is on the way, every descriptor in the bench's expectation counts as covered.
+  // each requirement is kept, so that it can be restored when the bit returns to 0.
+  task automatic cover_waiting();
+    foreach (bench.desc_expect_q[i])
+      if (bench.desc_expect_q[i].required != 0) begin
+        simplex_required[bench.desc_expect_q[i].data] = bench.desc_expect_q[i].required;
+        bench.desc_expect_q[i].required = 0;
+      end
+  endtask
+
+  task automatic restore_waiting(input int released);
+    foreach (bench.desc_expect_q[i])
+      if (i >= released && simplex_required.exists(bench.desc_expect_q[i].data))
+        bench.desc_expect_q[i].required = simplex_required[bench.desc_expect_q[i].data];
+  endtask
+
+  always @(negedge bench.core_clk)
+    if (simplex_cover)
+      cover_waiting();
+
+  function automatic bit ring_queued(input int ticket);
+    foreach (bench.ring_q[i])
+      if (bench.ring_q[i].ticket == ticket)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // the bench sees the ring and not the core cycle of the register write, so a write is timed from the core cycle
+  // after the node has taken its data word, the earliest in which it can take effect
+  task automatic control_post(input logic [31:0] value, output int ticket, output longint taken);
+    bench.ring_post({2'd2, bench.NODE, bench.REG_CONTROL, 16'h0}, value, 1'b1, 2'd0, ticket);
+    do
+      @(negedge bench.ring_clk);
+    while (ring_queued(ticket));
+    @(negedge bench.core_clk);
+    taken = bench.cycle;
+  endtask
+
+  task automatic control_finish(input int ticket, input string what);
+    bench.ring_finish(ticket, what);
+    if (bench.ring_error[ticket % bench.SLOTS])
+      bench.fail($sformatf("%s: CONTROL write answered with the error bit", what));
+  endtask
+
+  // with desc_out_ready high, the descriptors that wait when the write is taken leave in order, the first within
+  // the release bound and the crossing allowance, and each later one within the release bound of the one before
+  task automatic drain(input int count, input longint start, input string what);
+    longint previous;
+    longint released;
+    int limit;
+    previous = start;
+    released = bench.descriptors_released;
+    for (int n = 0; n < count; n++) begin
+      limit = n == 0 ? RELEASE_CYCLES + bench.CROSSING_CYCLES : RELEASE_CYCLES;
+      while (bench.descriptors_released == released) begin
+        @(negedge bench.core_clk);
+        if (bench.cycle - previous > limit) begin
+          bench.fail($sformatf("%s: descriptor %0d of %0d not released %0d cycles after %s", what, n + 1, count, limit,
+                               n == 0 ? "the write was taken" : "the one before"));
+          return;
+        end
+      end
+      released++;
+      if (n == 0 && bench.cycle - previous > first_release_worst)
+        first_release_worst = int'(bench.cycle - previous);
+      previous = bench.cycle;
+      simplex_released++;
+    end
+  endtask
+
+  task automatic set_simplex(input string what);
+    int ticket;
+    longint taken;
+    int count;
+    control_post(CONTROL_SIMPLEX, ticket, taken);
+    simplex_cover = 1'b1;
+    cover_waiting();
+    count = bench.desc_expect_q.size();
+    fork
+      drain(count, taken, what);
+      control_finish(ticket, what);
+    join
+  endtask
+
+  // the requirements come back once the write has been answered, for the descriptors still waiting behind those
+  // already past the gate
+  task automatic clear_simplex(input int released, input string what);
+    int ticket;
+    longint taken;
+    control_post(CONTROL_HOLD, ticket, taken);
+    control_finish(ticket, what);
+    simplex_cover = 1'b0;
+    restore_waiting(released);
+  endtask
+
+  task automatic wait_taken();
+    while (bench.desc_q.size() > 0 || bench.desc_in_valid)
+      bench.core_wait(1);
+  endtask
+
+  function automatic int fresh_line();
+    simplex_line++;
+    return simplex_line - 1;
+  endfunction
+
+  // lines written once each, with their records on the link and not acknowledged
+  task automatic write_lines(input int count, output int lines [$]);
+    int base;
+    base = bench.expected_next_seq();
+    lines.delete();
+    for (int i = 0; i < count; i++) begin
+      lines.push_back(fresh_line());
+      bench.host_write(lines[i], 0);
+    end
+    bench.host_drain();
+    bench.wait_records(base + count, 2000, "records of the written lines");
+  endtask
+
+  task automatic acknowledge_all();
+    bench.send_flit_now(bench.ack_flit(bench.KIND_ACK, bench.peer_epoch, bench.peer_expect - 1));
+  endtask
+
+  // cycles from the desc_in handshake to the desc_out transfer of a descriptor alone in the block
+  task automatic lone_latency(input int line, output int latency);
+    longint released;
+    longint accepted;
+    released = bench.descriptors_released;
+    bench.send_descriptor(line, 1'b0);
+    wait_taken();
+    accepted = bench.desc_expect_q[bench.desc_expect_q.size() - 1].accept_cycle;
+    latency = -1;
+    while (bench.descriptors_released == released && bench.cycle - accepted < 200)
+      @(negedge bench.core_clk);
+    if (bench.descriptors_released != released)
+      latency = int'(bench.cycle - accepted);
+  endtask
+
+  task automatic expect_prompt(input int line, input string what);
+    int latency;
+    lone_latency(line, latency);
+    if (latency < 0)
+      bench.fail($sformatf("%s: descriptor of line %0d not released 200 cycles after its handshake", what, line));
+    else if (latency != clean_latency)
+      bench.fail($sformatf("%s: descriptor of line %0d left %0d cycles after its handshake, a clean line's %0d",
+                           what, line, latency, clean_latency));
+  endtask
+
+  task automatic expect_held(input int line, input string what);
+    bench.send_descriptor(line, 1'b0);
+    wait_taken();
+    bench.core_wait(100);
+    bench.expect_waiting(1, what);
+  endtask
+
+  // a release from a full queue frees a place for the handshake two cycles after its transfer
+  task automatic expect_queue_reopens();
+    longint released;
+    longint transfer;
+    released = bench.descriptors_released;
+    while (bench.descriptors_released == released)
+      @(negedge bench.core_clk);
+    transfer = bench.cycle;
+    if (bench.desc_in_ready !== 1'b0)
+      bench.fail("desc_in_ready rose in the cycle of the first release from a full queue");
+    @(negedge bench.core_clk);
+    if (bench.desc_in_ready !== 1'b1)
+      bench.fail("desc_in_ready not high two cycles after the first release from a full queue");
+  endtask
+
+  task automatic simplex_run();
+    string name;
+    ring_packet_t held;
+    int lines [$];
+    int ticket;
+    int acks_before;
+    int base;
+    longint released;
+    logic [31:0] value;
+    logic [31:0] result;
+    bit error;
+
+    // power-up's last register read waits at the ring master until the phase ends, and the phase ends with a core
+    // reset, so that the read finds the block as a reset leaves it. the read is posted at a ring edge, at which the
+    // ring master may already have raised ring_in_valid for it, so valid is taken back before an edge samples it.
+    wait (bench.ring_next_ticket == 7);
+    #0.001;
+    if (bench.ring_q.size() != 1 || bench.ring_second_word) begin
+      bench.fail("power-up's last register read is not alone at the ring master");
+      bench.finish_run();
+    end
+    held = bench.ring_q.pop_front();
+    bench.ring_in_valid = 1'b0;
+    name = bench.test_name;
+    bench.test_name = "simplex";
+    fork
+      begin
+        bench.ring_wait(HOLD_LIMIT);
+        bench.fail($sformatf("simplex run still busy after %0d ring cycles", HOLD_LIMIT));
+        bench.finish_run();
+      end
+    join_none
+    bench.ack_mode = bench.ACK_NONE;
+
+    bench.step("bit 1 after power-up, and the release time of a clean line's descriptor");
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after power-up");
+    bench.reg_write(bench.REG_ID, CONTROL_SIMPLEX);
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after a write to ID");
+    lone_latency(fresh_line(), clean_latency);
+    if (clean_latency < GRANT_TO_OUT + 2 || clean_latency > LOOKUP_BOUND + GRANT_TO_OUT)
+      bench.fail($sformatf("descriptor of a clean line left %0d cycles after its handshake", clean_latency));
+
+    bench.step("descriptors of written lines wait with acknowledgments withheld, and leave once bit 1 is set");
+    write_lines(WAITING_LINES, lines);
+    foreach (lines[i])
+      bench.send_descriptor(lines[i], 1'b0);
+    wait_taken();
+    bench.core_wait(100);
+    bench.expect_waiting(WAITING_LINES, "descriptors of unacknowledged lines");
+    set_simplex("waiting descriptors after bit 1 was set");
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL with bit 1 set");
+
+    bench.step("descriptors of unacknowledged lines leave as a clean line's does");
+    for (int i = 0; i < PROMPT_LINES; i++)
+      expect_prompt(lines[i], "simplex release");
+    bench.host_write(lines[PROMPT_LINES], 0);
+    bench.host_drain();
+    expect_prompt(lines[PROMPT_LINES], "simplex release of a line rewritten before its record");
+
+    bench.step("stream enable and bit 1 written and read apart, and other writes leave bit 1 alone");
+    bench.reg_write(bench.REG_RECORDS, 32'h0);
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL after a write to RECORDS");
+    bench.reg_write(bench.REG_CONTROL, 32'h2);
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, 32'h2, "CONTROL with stream enable clear");
+    bench.reg_write(bench.REG_CONTROL, CONTROL_SIMPLEX);
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL with both bits set");
+
+    bench.step("bit 1 cleared while desc_out_ready holds descriptors looked up with it set");
+    bench.desc_ready_percent = 0;
+    write_lines(HELD_LINES, lines);
+    foreach (lines[i])
+      bench.send_descriptor(lines[i], 1'b0);
+    wait_taken();
+    bench.core_wait(60);
+    clear_simplex(OUTPUT_REGISTERS, "bit 1 cleared behind desc_out_ready");
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL with bit 1 cleared");
+    bench.desc_ready_percent = 100;
+    bench.core_wait(200);
+    bench.expect_waiting(HELD_LINES - OUTPUT_REGISTERS, "descriptors held again after bit 1 was cleared");
+    acknowledge_all();
+    bench.wait_released(RELEASE_CYCLES + bench.CROSSING_CYCLES + 2 * HELD_LINES, "held descriptors after their acknowledgment");
+
+    bench.step("bit 1 set and cleared while a descriptor is taken in every cycle");
+    write_lines(STREAM_LINES, lines);
+    for (int i = 0; i < STREAM_DESCRIPTORS; i++)
+      bench.send_descriptor(lines[i % STREAM_LINES], 1'b0);
+    while (bench.desc_q.size() > STREAM_DESCRIPTORS - STREAM_LEAD)
+      bench.core_wait(1);
+    set_simplex("descriptors taken around the write of bit 1");
+    bench.wait_released(400, "descriptors taken around the write of bit 1");
+    for (int i = 0; i < STREAM_DESCRIPTORS; i++)
+      bench.send_descriptor(lines[i % STREAM_LINES], 1'b0);
+    while (bench.desc_q.size() > STREAM_DESCRIPTORS - STREAM_LEAD)
+      bench.core_wait(1);
+    clear_simplex(0, "descriptors taken around the clearing of bit 1");
+    wait_taken();
+    bench.core_wait(100);
+    if (bench.desc_expect_q.size() == 0)
+      bench.fail("no descriptor held after bit 1 was cleared");
+    acknowledge_all();
+    bench.wait_released(400, "descriptors held after the clearing of bit 1");
+
+    bench.step("bit 1 set while acknowledgments release descriptors one at a time");
+    for (int trial = 0; trial < ACK_TRIALS; trial++) begin
+      write_lines(ACK_LINES, lines);
+      base = bench.peer_expect - ACK_LINES;
+      foreach (lines[i])
+        bench.send_descriptor(lines[i], 1'b0);
+      wait_taken();
+      bench.core_wait(60);
+      bench.expect_waiting(ACK_LINES, "descriptors of lines acknowledged one at a time");
+      acks_before = bench.acks_sent;
+      for (int i = 0; i < ACK_LINES; i++)
+        bench.inject_q.push_back(bench.ack_flit(bench.KIND_ACK, bench.peer_epoch, base + i));
+      while (bench.acks_sent < acks_before + 1 + trial)
+        @(posedge bench.link_rx_clk);
+      set_simplex("descriptors released by acknowledgments and by bit 1");
+      bench.wait_released(200, "descriptors released by acknowledgments and by bit 1");
+      clear_simplex(0, "bit 1 cleared after the acknowledgments");
+    end
+
+    bench.step("bit 1 set with the release queue full");
+    write_lines(QUEUE_LINES, lines);
+    for (int i = 0; i < QUEUE_SLOTS + QUEUE_EXTRA; i++)
+      bench.send_descriptor(lines[i % QUEUE_LINES], 1'b0);
+    while (bench.desc_q.size() > QUEUE_EXTRA)
+      bench.core_wait(1);
+    bench.core_wait(50);
+    bench.expect_waiting(QUEUE_SLOTS, "descriptors in a full release queue");
+    if (bench.desc_in_ready !== 1'b0)
+      bench.fail("desc_in_ready high with the release queue full");
+    fork
+      set_simplex("descriptors of a full release queue");
+      expect_queue_reopens();
+    join
+    bench.wait_released(100, "descriptors behind a full release queue");
+
+    bench.step("a ring reset keeps bit 1");
+    bench.ring_reset_request = 4;
+    bench.ring_wait(10);
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_SIMPLEX, "CONTROL across a ring reset");
+    write_lines(1, lines);
+    expect_prompt(lines[0], "simplex release after a ring reset");
+
+    // a write that a ring reset cuts is carried out or dropped whole, and the descriptors follow what CONTROL reads
+    bench.step("a CONTROL write cut by a ring reset in each ring cycle from its posting");
+    for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
+      value = simplex_cover ? CONTROL_HOLD : CONTROL_SIMPLEX;
+      bench.ring_post({2'd2, bench.NODE, bench.REG_CONTROL, 16'h0}, value, 1'b1, 2'd0, ticket);
+      repeat (offset)
+        @(posedge bench.ring_clk);
+      bench.ring_reset_request = 4;
+      bench.ring_wait(6);
+      bench.ring_finish(ticket, "a CONTROL write cut by a ring reset");
+      bench.reg_read(bench.REG_CONTROL, result);
+      if ((result & CONTROL_BITS) === value)
+        cuts_taken++;
+      else if (result[0] === 1'b1 && result[1] === simplex_cover)
+        cuts_dropped++;
+      else
+        bench.fail($sformatf("CONTROL reads %h after a write of %h cut by a ring reset", result, value));
+      simplex_cover = result[1] === 1'b1;
+      write_lines(1, lines);
+      if (simplex_cover)
+        expect_prompt(lines[0], "simplex release after a write cut by a ring reset");
+      else begin
+        expect_held(lines[0], "descriptor held after a write cut by a ring reset");
+        acknowledge_all();
+        bench.wait_released(RELEASE_CYCLES + bench.CROSSING_CYCLES, "descriptor after its acknowledgment");
+      end
+    end
+
+    bench.step("a core reset clears bit 1");
+    if (!simplex_cover)
+      set_simplex("bit 1 set before a core reset");
+    bench.reset_core(24);
+    bench.wait_sweep();
+    simplex_cover = 1'b0;
+    simplex_required.delete();
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after a core reset");
+    write_lines(1, lines);
+    expect_held(lines[0], "descriptor of an unacknowledged line after a core reset");
+
+    bench.step("a CONTROL write while the core is in reset is not carried out");
+    bench.core_reset_request = LONG_CORE_RESET;
+    bench.core_wait(40);
+    bench.core_in_long_reset = 1'b1;
+    bench.reg_access(1'b1, bench.REG_CONTROL, CONTROL_SIMPLEX, 2'd1, result, error);
+    bench.core_in_long_reset = 1'b0;
+    while (bench.core_rst_n !== 1'b1)
+      bench.core_wait(1);
+    bench.wait_sweep();
+    bench.expect_reg(bench.REG_CONTROL, CONTROL_BITS, CONTROL_HOLD, "CONTROL after a write during a core reset");
+
+    disable fork;
+    bench.note($sformatf("simplex run: %0d descriptors released by bit 1, the first of each group at most %0d cycles after the write was taken; descriptors of clean lines out %0d cycles after their handshake; writes cut by a ring reset %0d carried out, %0d dropped",
+                         simplex_released, first_release_worst, clean_latency, cuts_taken, cuts_dropped));
+    bench.ack_mode = bench.ACK_PROMPT;
+    bench.test_name = name;
+    bench.ring_q.push_back(held);
+  endtask
+
+  initial begin
+    if ($test$plusargs("simplex")) begin
+      #1;
+      if (bench.test_name != "cases") begin
+        bench.fail("the simplex run goes ahead of the cases test alone");
+        bench.finish_run();
+      end
+      simplex_run();
+    end
+  end
+
   initial begin
     if ($test$plusargs("lookup")) begin
       #1;
