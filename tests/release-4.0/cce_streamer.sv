module cce_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stream_enable,
  input  logic [7:0]   epoch,

  input  logic         pop_valid,
  output logic         pop_ready,
  input  logic [9:0]   pop_line,

  output logic         stream_valid,
  input  logic         stream_ready,
  output logic [9:0]   stream_line,
  input  logic         stream_rsp_valid,
  input  logic [511:0] stream_rsp_data,
  input  logic [1:0]   stream_rsp_error,
  input  logic [11:0]  stream_rsp_version,
  input  logic [19:0]  stream_rsp_sequence,

  input  logic         entry_freed,
  output logic         log_full,
  output logic         log_half,
  output logic         log_write,
  output logic [7:0]   log_address,
  output logic [639:0] log_data,

  output logic         busy,
  output logic         corrected,
  output logic         uncorrectable,
  output logic         ue_valid,
  output logic [9:0]   ue_line
);

  logic         pop_taken;
  logic         issue_taken;
  logic [8:0]   claimed;
  logic [1:0]   spacing;
  logic [9:0]   pending_line [2];
  logic         pending_head;
  logic         pending_tail;
  logic [1:0]   pending_count;
  logic         first_record;
  logic [639:0] record;
  logic         record_valid;
  logic [2:0]   chunk;
  logic         record_done;
  logic [607:0] finished;
  logic         finished_valid;
  logic         write_valid;
  logic [31:0]  crc;

  // line pop, at most one every five cycles
  assign pop_ready = stream_enable && !stream_valid && spacing == 2'd0 && !claimed[8] && pending_count != 2'd2;
  assign pop_taken = pop_valid && pop_ready;
  assign issue_taken = stream_valid && stream_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else if (pop_taken) begin
      stream_valid <= 1'b1;
    end else if (issue_taken) begin
      stream_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_taken) begin
      stream_line <= pop_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 2'd0;
    end else if (issue_taken) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // log entries claimed from pop until the retire walk frees them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 9'd0;
    end else if (pop_taken && !entry_freed) begin
      claimed <= claimed + 9'd1;
    end else if (entry_freed && !pop_taken) begin
      claimed <= claimed - 9'd1;
    end
  end

  assign log_full = claimed[8];
  assign log_half = claimed[8] | claimed[7];

  // lines of reads in flight, answered in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= 1'b0;
      pending_tail <= 1'b0;
      pending_count <= 2'd0;
    end else begin
      if (issue_taken) begin
        pending_tail <= !pending_tail;
      end
      if (stream_rsp_valid) begin
        pending_head <= !pending_head;
      end
      if (issue_taken && !stream_rsp_valid) begin
        pending_count <= pending_count + 2'd1;
      end else if (stream_rsp_valid && !issue_taken) begin
        pending_count <= pending_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_taken) begin
      pending_line[pending_tail] <= stream_line;
    end
  end

  // record assembly
  // the record rotates by one chunk a cycle, so the crc always takes its low 128 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_record <= 1'b1;
    end else if (stream_rsp_valid) begin
      first_record <= 1'b0;
    end
  end

  assign record_done = record_valid && chunk == 3'd4;

  logic record_clk;

  cce_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stream_rsp_valid | record_valid),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (stream_rsp_valid) begin
      record <= {32'd0, 1'b0, 43'd0, stream_rsp_error[1], first_record, epoch, stream_rsp_version, pending_line[pending_head], stream_rsp_sequence, stream_rsp_data};
    end else begin
      record <= {record[127:0], record[639:128]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      chunk <= 3'd0;
    end else if (stream_rsp_valid) begin
      record_valid <= 1'b1;
      chunk <= 3'd0;
    end else if (record_valid) begin
      record_valid <= !record_done;
      chunk <= chunk + 3'd1;
    end
  end

  cce_crc32 u_crc32 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (record_valid),
    .first       (chunk == 3'd0),
    .last        (chunk == 3'd4),
    .data        (record[127:0]),
    .crc         (crc)
  );

  // log write, two cycles after the last chunk
  logic finished_clk;

  cce_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (record_done),
    .test_enable (test_enable),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished <= {record[95:0], record[639:128]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      finished_valid <= record_done;
      write_valid <= finished_valid;
    end
  end

  assign log_write = write_valid;
  assign log_address = finished[519:512];
  assign log_data = {crc, finished};

  // status
  assign busy = stream_valid || pending_count != 2'd0 || record_valid || finished_valid || write_valid;
  assign ue_valid = write_valid && finished[563];
  assign ue_line = finished[541:532];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= stream_rsp_valid && stream_rsp_error[0];
      uncorrectable <= stream_rsp_valid && stream_rsp_error[1];
    end
  end

endmodule
