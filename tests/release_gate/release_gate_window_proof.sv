module release_gate_window_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,
  input  logic        desc_in_valid,
  input  logic [47:0] desc_in_data,
  input  logic        desc_out_ready,
  input  logic [3:0]  pending_write_valid,
  input  logic [39:0] pending_write_line,
  input  logic        lookup_ready,
  input  logic        lookup_rsp_valid,
  input  logic        lookup_rsp_wait,
  input  logic [19:0] lookup_rsp_sequence,
  input  logic [19:0] acked_sequence,
  input  logic        host_advance,
  input  logic        record_step,
  input  logic [7:0]  slot
);

  // records not yet acknowledged: the log's 256 entries
  localparam logic [14:0] LOG_LAG = 15'd256;

  // a waiting lookup's tag lies from 512 records behind the next record to 1,536 ahead of it. a record that is
  // acknowledged but not yet retired is still in the log, and a dirty line's sequence is given before its record.
  localparam logic [14:0] TAG_BEHIND = 15'd512;
  localparam logic [14:0] TAG_SPAN = 15'd2048;

  // a scan of the slot is lost only to a lookup answer in its cycle, and each answer adds one descriptor behind
  // the slot, so at most 255 rounds of 256 scans and 255 reads pass before the flag is cleared or read
  localparam logic [19:0] SCAN_LIMIT = 20'd2 + 20'd255 + 20'd255 + 20'd256 * 20'd255;
  localparam logic [19:0] AGE_LIMIT = 20'd5 * 20'(TAG_BEHIND) + 20'd4 + SCAN_LIMIT;

  // inside the release window of 2^14
  localparam logic [14:0] WINDOW_AGE = 15'd14000;

  logic        desc_in_ready;
  logic        desc_out_valid;
  logic [47:0] desc_out_data;
  logic        lookup_valid;
  logic [9:0]  lookup_line;

  // release 1.1's gate has neither the host-queue advance nor the lookup ages, and counts its released descriptors
  // in one register
  cce_release_gate u_gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sweep_done          (sweep_done),
    .desc_in_valid       (desc_in_valid),
    .desc_in_ready       (desc_in_ready),
    .desc_in_data        (desc_in_data),
    .desc_out_valid      (desc_out_valid),
    .desc_out_ready      (desc_out_ready),
    .desc_out_data       (desc_out_data),
    .pending_write_valid (pending_write_valid),
    .pending_write_line  (pending_write_line),
`ifndef RELEASE_11
    .test_enable         (1'b0),
    .host_advance        (host_advance),
    .write_wait          (),
    .lookup_aged         (),
    .lookup_first        (),
`endif
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_line         (lookup_line),
    .lookup_rsp_valid    (lookup_rsp_valid),
    .lookup_rsp_wait     (lookup_rsp_wait),
    .lookup_rsp_sequence (lookup_rsp_sequence),
    .acked_sequence      (acked_sequence)
  );

  // the gated registers and macro clocks need the proof's multiclock mode, in which a cycle takes two steps
  clock_toggle u_clock_toggle (
    .clk (clk)
  );

  // reset in the first cycle only, since a reset clears every pointer, count and wait flag
  logic started = 1'b0;
  logic [7:0] slot_previous;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    slot_previous <= slot;
  end

  always_comb begin
    assume (started == rst_n);
    if (started) begin
      assume (slot == slot_previous);
    end
  end

  // records come at most one in five cycles
  logic [14:0] records;
  logic [2:0]  record_wait;
  logic [14:0] acked;
  logic [14:0] acked_previous;

  assign acked = acked_sequence[14:0];

  always_ff @(posedge clk) begin
    if (record_step && record_wait == 3'd0) begin
      records <= records + 15'd1;
      record_wait <= 3'd4;
    end else if (record_wait != 3'd0) begin
      record_wait <= record_wait - 3'd1;
    end
    acked_previous <= acked;
  end

  always_comb begin
    assume (record_wait <= 3'd4);
    assume (15'(records - 15'd1 - acked) <= LOG_LAG);
    if (started) begin
      assume (15'(acked - acked_previous) <= LOG_LAG + 15'd1);
    end
    if (lookup_rsp_valid && lookup_rsp_wait) begin
      assume (15'(lookup_rsp_sequence[14:0] - records + TAG_BEHIND) <= TAG_SPAN);
    end
  end

  // lookups answered in order, at most one a cycle
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, lookup_valid & lookup_ready} - {2'd0, lookup_rsp_valid};
    end
  end

  always_comb begin
    if (lookup_rsp_valid) begin
      assume (outstanding != 3'd0);
    end
  end

  // every descriptor from arrival to release holds a reserved place, so a lookup answer always finds a free slot
  logic [8:0] released;

`ifdef RELEASE_11
  assign released = {7'd0, u_gate.output_count};
`else
  assign released = {8'd0, u_gate.output_valid[0]} + {8'd0, u_gate.output_valid[1]} + {8'd0, u_gate.output_popped};
`endif

  always_comb begin
    if (started) begin
      assert (outstanding == u_gate.lookup_count);
      assert (u_gate.lookup_count <= 3'd4);
      assert (u_gate.arrival_count <= 2'd2);
      assert (u_gate.reserved <= 9'd256);
      assert (u_gate.stored <= 9'd256);
      assert (12'(u_gate.reserved) == 12'(u_gate.arrival_count) + 12'(u_gate.lookup_count) + 12'(u_gate.stored)
                                      + 12'(u_gate.read_pending) + 12'(u_gate.head_count) + 12'(released));
      if (desc_in_ready) begin
        assert (u_gate.reserved < 9'd256);
        assert (u_gate.arrival_count < 2'd2);
      end
`ifdef RELEASE_11
      assert (u_gate.output_count <= 2'd2);
      assert (u_gate.output_present == (u_gate.output_count != 2'd0));
`endif
    end
  end

  // the chosen slot, stored in the queue macros
  logic [63:0] word;
  logic [14:0] tag;
  logic [14:0] age;
  logic [14:0] record_lag;
  logic [7:0]  scan_distance;
  logic [7:0]  read_distance;
  logic [7:0]  behind;
  logic [19:0] remaining;
  logic [19:0] weighted_age;
  logic        occupied;
  logic        reached;

  assign word = slot[7] ? u_gate.u_queue1.u_macro.memory[slot[6:0]] : u_gate.u_queue0.u_macro.memory[slot[6:0]];
  assign tag = word[62:48];
  assign age = acked - tag;
  assign record_lag = records - 15'd1 - tag;
  assign read_distance = slot - u_gate.read_pointer;
  assign scan_distance = slot - u_gate.scan_pointer;
  assign behind = u_gate.write_pointer - slot - 8'd1;
  assign occupied = {1'b0, read_distance} < u_gate.stored;
  assign reached = age < 15'h4000;
  assign weighted_age = 20'd5 * 20'(record_lag) + 20'd4 - 20'(record_wait);

  // rounds still open to a lost scan: one for each place behind the slot that is still free
  always_comb begin
    if (u_gate.scan_check && !u_gate.scan_check_stale && u_gate.scan_slot == slot) begin
      remaining = 20'd0;
    end else if (u_gate.scan_pending && !u_gate.scan_stale && u_gate.pending_address == slot) begin
      remaining = 20'd1;
    end else begin
      remaining = 20'd2 + 20'(scan_distance) + 20'(read_distance) + 20'd256 * (20'd255 - 20'(behind));
    end
  end

  always_comb begin
    if (started) begin
      assert (u_gate.write_pointer - u_gate.read_pointer == u_gate.stored[7:0]);
    end
    if (started && occupied && u_gate.wait_flag[slot]) begin
      if (reached) begin
        assert (weighted_age + remaining <= AGE_LIMIT);
        assert (age <= WINDOW_AGE);
      end else begin
        assert (15'(tag - acked) <= TAG_SPAN);
      end
    end
  end

  // the head entry read from the chosen slot
  logic        tracked;
  logic [1:0]  tracked_index;
  logic [14:0] tracked_tag;
  logic [14:0] tracked_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked <= 1'b0;
    end else if (u_gate.head_push && u_gate.pending_address == slot) begin
      tracked <= 1'b1;
      tracked_index <= u_gate.head_count - {1'b0, u_gate.head_pop};
      tracked_tag <= u_gate.read_data[62:48];
    end else if (tracked && u_gate.head_pop) begin
      tracked <= tracked_index != 2'd0;
      tracked_index <= tracked_index - 2'd1;
    end
  end

  assign tracked_age = acked - tracked_tag;

  // a waiting head tag is compared in every cycle, so it never leaves the window
  always_comb begin
    if (started) begin
      assert ({1'b0, u_gate.head_count} + {2'd0, u_gate.read_pending} <= 3'd3);
      assert (u_gate.head_present == (u_gate.head_count != 2'd0));
      if (tracked) begin
        assert (tracked_index < u_gate.head_count);
        assert (u_gate.head_tag[tracked_index] == tracked_tag);
        if (u_gate.head_wait[tracked_index]) begin
          assert (tracked_age <= WINDOW_AGE + 15'd300 || 15'(tracked_tag - acked) <= TAG_SPAN);
        end
      end
    end
  end

endmodule
