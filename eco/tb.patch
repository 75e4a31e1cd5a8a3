--- a/tb/maglic_cce_tb.sv
+++ b/tb/maglic_cce_tb.sv
@@ -397,6 +397,20 @@
   int gen_bank_next = 0;
   int host_rsp_ready_percent = 100;
 
+  // runs of writes to one bank, timed at the host port
+  bit run_timing = 1'b0;
+  bit run_dirty [LINES];
+  bit run_previous_dirty = 1'b0;
+  int run_length = 0;
+  longint run_previous_cycle = 0;
+  int dirty_intervals = 0;
+  longint dirty_cycles = 0;
+  int dirty_waits = 0;
+  int clean_intervals = 0;
+  int clean_early = 0;
+  string first_dirty_wait = "";
+  string first_clean_early = "";
+
   // descriptors
   typedef struct packed {
     logic [47:0] data;
@@ -693,6 +707,36 @@
     host_reads_checked++;
   endtask
 
+  // the host port holds up to four requests, so once the fourth write of a run is taken only writes of that run
+  // wait ahead of it. from then on a write to a dirty line must be taken in the cycle after the write before it,
+  // and a write to a clean line must not, once seven writes of its run have filled the write-back buffer.
+  task automatic time_run(input logic [9:0] line);
+    bit dirty_line;
+    int interval;
+    dirty_line = run_dirty[line];
+    run_length = (run_length > 0 && dirty_line == run_previous_dirty) ? run_length + 1 : 1;
+    interval = int'(cycle - run_previous_cycle);
+    if (dirty_line && run_length >= 5) begin
+      dirty_intervals++;
+      dirty_cycles += interval;
+      if (interval != 1) begin
+        if (dirty_waits == 0)
+          first_dirty_wait = $sformatf("line %0d taken %0d cycles after the write before it, at %0.3f ns", line, interval, $realtime);
+        dirty_waits++;
+      end
+    end
+    if (!dirty_line && run_length >= 12) begin
+      clean_intervals++;
+      if (interval < 2) begin
+        if (clean_early == 0)
+          first_clean_early = $sformatf("line %0d taken in the cycle after the write before it, at %0.3f ns", line, $realtime);
+        clean_early++;
+      end
+    end
+    run_previous_dirty = dirty_line;
+    run_previous_cycle = cycle;
+  endtask
+
   task automatic host_side(input bit in_reset);
     bit xfer;
     bit rsp_xfer;
@@ -719,6 +763,8 @@
           expect_rsp.mode = 2'd3;
         rsp_q.push_back(expect_rsp);
       end
+      if (host_cur.write && run_timing)
+        time_run(host_cur.line);
     end
 
     // response
@@ -1954,6 +2000,77 @@
     end
   endtask
 
+  // bank 0 with more than half of the log waiting for the retire walk
+  localparam int HELD_RECORDS = 256;
+  localparam int FIRST_DIRTY_LINE = 986;
+  localparam int DIRTY_LINES = 8;
+  localparam int RUN_GROUPS = 5;
+  localparam int RUN_WRITES = 16;
+
+  task automatic busy_bank_dirty_writes();
+    int base;
+    int clean_line;
+
+    step("writes to dirty lines of bank 0 beside a full write-back buffer and urgent retires");
+    for (int line = 0; line < LINES; line++)
+      run_dirty[line] = 1'b0;
+    ack_mode = ACK_NONE;
+    base = peer_expect;
+    for (int i = 0; i < HELD_RECORDS; i++)
+      host_write(2 * i, 0);
+    host_drain();
+    wait_records(base + HELD_RECORDS, 3000, "records held for the retire walk");
+
+    // the streamer is stopped, so these lines stay dirty and no streamer read holds the host port
+    reg_write(REG_CONTROL, 0);
+    for (int i = 0; i < DIRTY_LINES; i++) begin
+      run_dirty[FIRST_DIRTY_LINE + 2 * i] = 1'b1;
+      host_write(FIRST_DIRTY_LINE + 2 * i, 0);
+    end
+    host_drain();
+    core_wait(20);
+
+    // one ACK starts the retire walk, and every retire is urgent until half the log is free
+    send_flit_now(ack_flit(KIND_ACK, peer_epoch, peer_expect - 1));
+    core_wait(20);
+
+    // runs of clean lines fill the buffer, and each run of dirty lines follows at once
+    run_timing = 1'b1;
+    run_length = 0;
+    clean_line = 2 * HELD_RECORDS;
+    for (int group = 0; group < RUN_GROUPS; group++) begin
+      for (int i = 0; i < RUN_WRITES; i++) begin
+        host_write(clean_line, 0);
+        clean_line += 2;
+      end
+      for (int i = 0; i < RUN_WRITES; i++)
+        host_write(FIRST_DIRTY_LINE + 2 * (i % DIRTY_LINES), 0);
+    end
+    host_drain();
+    run_timing = 1'b0;
+
+    if (dirty_intervals == 0 || clean_intervals == 0)
+      fail("no run of writes was long enough to be timed");
+    else
+      $display("FIGURE dirty_writes_per_cycle %0.3f", real'(dirty_intervals) / real'(dirty_cycles));
+    if (dirty_waits > 0)
+      fail($sformatf("%0d of %0d writes to dirty lines of bank 0 were held back beside a full write-back buffer and urgent retires, first %s",
+                     dirty_waits, dirty_intervals, first_dirty_wait));
+    if (clean_early > 0)
+      fail($sformatf("%0d of %0d writes to clean lines of bank 0 did not wait for a full write-back buffer, first %s",
+                     clean_early, clean_intervals, first_clean_early));
+
+    // read back every line of the runs, then let their records go
+    for (int line = 2 * HELD_RECORDS; line < clean_line; line += 2)
+      host_read(line, 0);
+    for (int i = 0; i < DIRTY_LINES; i++)
+      host_read(FIRST_DIRTY_LINE + 2 * i, 0);
+    host_drain();
+    reg_write(REG_CONTROL, 1);
+    ack_mode = ACK_PROMPT;
+    link_settle(20000);
+  endtask
+
   // a hot line, the race with the streamer, and one busy bank
   task automatic test_hotline();
     longint start_cycle;
@@ -2034,6 +2151,8 @@
     report_throughput("bank_cycles_per_line");
     if (measure_records > 1 && measured_per_line() > 5.05)
       fail($sformatf("streamer slowed to %0.3f cycles per record by host writes and lookups to its bank", measured_per_line()));
+
+    busy_bank_dirty_writes();
   endtask
 
   // NAK, replay, dropped acknowledgments, timeout and a full log
