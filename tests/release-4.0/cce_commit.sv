module cce_commit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic [7:0]  epoch,

  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic [19:0] ack_sequence,
  input  logic        restart,
  input  logic        restart_resume,
  input  logic        tx_flush_done,
  input  logic        rx_reset_done,

  output logic        resume,
  output logic [19:0] start_sequence,
  output logic [19:0] acked_sequence,
  output logic [19:0] last_sent_sequence,
  output logic        resend_active,
  output logic        timeout,
  output logic        rewind,

  input  logic        record_written,
  output logic [7:0]  send_address,
  output logic        send_available,
  input  logic        send_taken,

  output logic        walk_valid,
  input  logic        walk_ready,
  output logic [7:0]  walk_address,
  input  logic [9:0]  walk_line,
  input  logic [11:0] walk_version,
  output logic        entry_freed,

  output logic        retire_valid,
  input  logic        retire_ready,
  output logic [9:0]  retire_line,
  output logic [11:0] retire_version
);

  logic        reset_seen;
  logic [19:0] first_unacked;
  logic [19:0] next_unsent;
  logic [19:0] written_sequence;
  logic [19:0] walk_sequence;
  logic        walk_in_flight;
  logic [11:0] quiet_cycles;
  logic        outstanding;
  logic        nak_taken;
  logic        timeout_hit;
  logic        rewind_request;
  logic [19:0] send_lag;
  logic        send_behind;
  logic        first_send;
  logic [19:0] send_sequence;

  // epoch, never reset
  // a core reset and a new epoch begun by the acknowledgment parser each advance it by one
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_n && (reset_seen || restart)) begin
      epoch <= epoch + 8'd1;
    end
  end

  // an epoch begun after its predecessor's start was acknowledged keeps the mirror's copies, and so does every
  // epoch that follows it until a core reset. an epoch starts at the first unacknowledged record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume <= 1'b0;
      start_sequence <= 20'd0;
    end else if (restart) begin
      resume <= resume || restart_resume;
      start_sequence <= first_unacked;
    end
  end

  // acknowledged sequence
  assign nak_taken = ack_valid && ack_nak;

  logic acked_clk;

  cce_clock_gate u_acked_gate (
    .clk         (clk),
    .enable      (ack_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (acked_clk)
  );

  always_ff @(posedge acked_clk) begin
    if (!rst_n) begin
      acked_sequence <= 20'hFFFFF;
      first_unacked <= 20'd0;
    end else if (ack_nak) begin
      acked_sequence <= ack_sequence - 20'd1;
      first_unacked <= ack_sequence;
    end else begin
      acked_sequence <= ack_sequence;
      first_unacked <= ack_sequence + 20'd1;
    end
  end

  // timeout
  assign outstanding = first_unacked != next_unsent;
  assign timeout_hit = outstanding && !ack_valid && quiet_cycles == 12'hFFF;

  always_ff @(posedge clk) begin
    if (!rst_n || ack_valid || rewind_request || !outstanding) begin
      quiet_cycles <= 12'd0;
    end else begin
      quiet_cycles <= quiet_cycles + 12'd1;
    end
  end

  // go-back-N
  assign rewind_request = nak_taken || restart || timeout_hit || tx_flush_done || rx_reset_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind <= 1'b0;
      timeout <= 1'b0;
    end else begin
      rewind <= rewind_request;
      timeout <= timeout_hit;
    end
  end

  // send pointer
  // an acknowledgment that passes the send pointer during a resend moves it on,
  // because the retire walk may already have freed the entries behind it
  assign send_lag = first_unacked - send_sequence;
  assign send_behind = send_lag != 20'd0 && !send_lag[19];
  assign send_available = send_sequence != written_sequence;
  assign send_address = send_sequence[7:0];
  assign first_send = send_taken && send_sequence == next_unsent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_sequence <= 20'd0;
    end else if (nak_taken) begin
      send_sequence <= ack_sequence;
    end else if (rewind_request || send_behind) begin
      send_sequence <= first_unacked;
    end else if (send_taken) begin
      send_sequence <= send_sequence + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_unsent <= 20'd0;
      last_sent_sequence <= 20'hFFFFF;
    end else if (first_send) begin
      next_unsent <= next_unsent + 20'd1;
      last_sent_sequence <= next_unsent;
    end
  end

  logic written_clk;

  cce_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (record_written || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n) begin
      written_sequence <= 20'd0;
    end else begin
      written_sequence <= written_sequence + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_active <= 1'b0;
    end else begin
      resend_active <= send_sequence != next_unsent;
    end
  end

  // retire walk
  assign walk_valid = walk_sequence != first_unacked && !walk_in_flight && !retire_valid;
  assign walk_address = walk_sequence[7:0];
  assign entry_freed = walk_valid && walk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_sequence <= 20'd0;
      walk_in_flight <= 1'b0;
    end else begin
      walk_in_flight <= entry_freed;
      if (entry_freed) begin
        walk_sequence <= walk_sequence + 20'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else if (walk_in_flight) begin
      retire_valid <= 1'b1;
    end else if (retire_ready) begin
      retire_valid <= 1'b0;
    end
  end

  logic retire_clk;

  cce_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (walk_in_flight),
    .test_enable (test_enable),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_line <= walk_line;
    retire_version <= walk_version;
  end

endmodule
