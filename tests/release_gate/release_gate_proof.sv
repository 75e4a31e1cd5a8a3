module release_gate_proof (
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
  input  logic        sequence_step,
  input  logic [7:0]  slot
);

  // sequences given out but not acknowledged: at most 1,024 dirty lines and 256 log entries, with margin
  localparam logic [14:0] LAG = 15'd1536;

  // a waiting lookup's tag may also be acknowledged but not yet retired, up to 256 log entries behind
  localparam logic [14:0] TAG_LAG = 15'd2048;

  // cycles until a stored descriptor is scanned or read: one scan round, one queue of reads and the scan pipeline
  localparam logic [14:0] SCAN_CYCLES = 15'd520;
  localparam logic [14:0] SLOT_AGE = TAG_LAG + SCAN_CYCLES;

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

  // next sequence to be given out, at most one a cycle
  logic [14:0] next_sequence;
  logic [14:0] acked;
  logic [14:0] acked_previous;
  logic [14:0] acked_lag;

  assign acked = acked_sequence[14:0];
  assign acked_lag = next_sequence - 15'd1 - acked;

  always_ff @(posedge clk) begin
    next_sequence <= next_sequence + {14'd0, sequence_step};
    acked_previous <= acked;
  end

  always_comb begin
    assume (acked_lag <= LAG);
    if (started) begin
      assume (15'(acked - acked_previous) <= LAG + 15'd1);
    end
    if (lookup_rsp_valid && lookup_rsp_wait) begin
      assume (15'(next_sequence - 15'd1 - lookup_rsp_sequence[14:0]) <= TAG_LAG);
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
  logic [14:0] tag_lag;
  logic [7:0]  scan_distance;
  logic [7:0]  read_distance;
  logic [15:0] remaining;
  logic        occupied;
  logic        reached;

  assign word = slot[7] ? u_gate.u_queue1.u_macro.memory[slot[6:0]] : u_gate.u_queue0.u_macro.memory[slot[6:0]];
  assign tag = word[62:48];
  assign tag_lag = next_sequence - 15'd1 - tag;
  assign read_distance = slot - u_gate.read_pointer;
  assign scan_distance = slot - u_gate.scan_pointer;
  assign occupied = {1'b0, read_distance} < u_gate.stored;
  assign reached = tag_lag >= acked_lag;

  // a scan result of the slot that is still valid ends the wait within two cycles
  always_comb begin
    if (u_gate.scan_check && !u_gate.scan_check_stale && u_gate.scan_slot == slot) begin
      remaining = 16'd0;
    end else if (u_gate.scan_pending && !u_gate.scan_stale && u_gate.pending_address == slot) begin
      remaining = 16'd1;
    end else begin
      remaining = 16'd2 + 16'(scan_distance) + 16'(read_distance);
    end
  end

  always_comb begin
    if (started) begin
      assert (u_gate.write_pointer - u_gate.read_pointer == u_gate.stored[7:0]);
    end
    if (started && occupied && u_gate.wait_flag[slot]) begin
      assert (tag_lag <= SLOT_AGE);
      if (reached) begin
        assert (16'(tag_lag) + remaining <= 16'(SLOT_AGE));
      end
      assert (15'(acked - tag) <= SLOT_AGE || 15'(tag - acked) <= LAG);
    end
  end

  // the head entry read from the chosen slot
  logic        tracked;
  logic [1:0]  tracked_index;
  logic [14:0] tracked_tag;
  logic [14:0] tracked_lag;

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

  assign tracked_lag = next_sequence - 15'd1 - tracked_tag;

  always_comb begin
    if (started) begin
      assert ({1'b0, u_gate.head_count} + {2'd0, u_gate.read_pending} <= 3'd3);
      assert (u_gate.head_present == (u_gate.head_count != 2'd0));
      if (tracked) begin
        assert (tracked_index < u_gate.head_count);
        assert (u_gate.head_tag[tracked_index] == tracked_tag);
        if (u_gate.head_wait[tracked_index]) begin
          assert (tracked_lag <= SLOT_AGE + 15'd2);
          assert (15'(acked - tracked_tag) <= SLOT_AGE + 15'd2 || 15'(tracked_tag - acked) <= LAG);
        end
      end
    end
  end

  // a waiting head tag lies less than 2^13 behind or at most LAG ahead of the acknowledged sequence, so the release
  // compare gives the same answer for any window from 2^13 to 2^15 - LAG
  always_comb begin
    if (started && tracked && tracked_index == 2'd0 && u_gate.head_present && u_gate.head_wait[0]) begin
      assert (15'(acked - u_gate.head_tag[0]) < 15'h2000 || 15'(u_gate.head_tag[0] - acked) <= LAG);
    end
  end

endmodule
