module cce_flit_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         rewind,
  input  logic         flushing,

  input  logic [7:0]   epoch,
  input  logic         start_acked,
  input  logic         resume,
  input  logic [19:0]  start_sequence,

  input  logic         send_available,
  output logic         send_valid,
  input  logic         send_data_valid,
  input  logic [639:0] read_data,

  input  logic         streamer_busy,
  input  logic         queue_empty,

  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [255:0] flit_data,
  output logic         flit_last,
  output logic [1:0]   flit_frame,
  output logic         flit_abort
);

  localparam logic [1:0]   FRAME_IDLE = 2'd1;
  localparam logic [1:0]   FRAME_ONE = 2'd2;
  localparam logic [1:0]   FRAME_TWO = 2'd3;
  localparam logic [127:0] FILLER = {16{8'h5A}};

  // record fields that the send path writes
  localparam int EPOCH_LSB = 554;
  localparam int START_BIT = 562;
  localparam int RESUME_BIT = 564;
  localparam int SENT_BITS = 11;

  // crc-32 over record bits 606:0 and a zero in place of bit 607, from bit 0 upward
  function automatic logic [31:0] record_crc(input logic [607:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 608; i++) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return ~crc;
  endfunction

  // the crc is affine in the record, so a changed bit flips a fixed set of crc bits
  function automatic logic [SENT_BITS-1:0][31:0] crc_columns();
    logic [SENT_BITS-1:0][31:0] columns;
    logic [31:0]                zero_crc;
    zero_crc = record_crc(608'd0);
    for (int j = 0; j < SENT_BITS; j++) begin
      columns[j] = record_crc(608'd1 << (EPOCH_LSB + j)) ^ zero_crc;
    end
    return columns;
  endfunction

  localparam logic [SENT_BITS-1:0][31:0] CRC_COLUMNS = crc_columns();

  logic         stop;
  logic         drain;
  logic         flit_taken;
  logic         idle_pending;
  logic [2:0]   phase;
  logic [639:0] held;
  logic         held_valid;
  logic [639:0] next;
  logic         next_valid;
  logic         close;
  logic [127:0] joined;
  logic [639:0] sent;

  // a rewind or a flush drops the frame being built
  assign stop = rewind || flushing;
  assign flit_abort = stop;

  // log reads, one record ahead
  assign send_valid = send_available && !next_valid && !send_data_valid && !stop;

  logic next_clk;

  cce_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (send_data_valid),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next <= read_data;
  end

  // no further record in the streamer, the crc or the log, and none queued
  assign drain = !send_available && !send_data_valid && !next_valid && !streamer_busy && queue_empty;

  // epoch, start and resume as sent
  // a record keeps the epoch of its build in the log. it leaves with the current epoch, and the record at the epoch's
  // first sequence is its start record until the start is acknowledged, so a resend after a new epoch begins carries
  // that epoch, and its crc is corrected for the changed bits. no later record carries the start bit, not even the
  // one that takes the start sequence again after the numbering wraps.
  logic                 sent_start;
  logic                 sent_resume;
  logic [SENT_BITS-1:0] sent_change;
  logic [31:0]          crc_change;

  assign sent_start = !start_acked && next[531:512] == start_sequence;
  assign sent_resume = sent_start && resume;
  assign sent_change = {next[RESUME_BIT] ^ sent_resume, 1'b0, next[START_BIT] ^ sent_start, next[561:554] ^ epoch};

  always_comb begin
    crc_change = '0;
    for (int j = 0; j < SENT_BITS; j++) begin
      if (sent_change[j]) begin
        crc_change = crc_change ^ CRC_COLUMNS[j];
      end
    end
  end

  always_comb begin
    sent = next;
    sent[561:554] = epoch;
    sent[START_BIT] = sent_start;
    sent[RESUME_BIT] = sent_resume;
    sent[639:608] = next[639:608] ^ crc_change;
  end

  // flit selection
  assign close = phase == 3'd2 && !next_valid;
  assign joined = next_valid ? next[127:0] : FILLER;
  assign flit_valid = !stop && (idle_pending || (held_valid && (phase != 3'd2 || next_valid || drain)));
  assign flit_taken = flit_valid && flit_ready;
  assign flit_last = idle_pending || phase == 3'd4 || close;

  always_comb begin
    flit_frame = FRAME_TWO;
    if (idle_pending) begin
      flit_frame = FRAME_IDLE;
    end else if (close) begin
      flit_frame = FRAME_ONE;
    end
  end

  always_comb begin
    case (phase)
      3'd1: flit_data = held[511:256];
      3'd2: flit_data = {joined, held[639:608], held[607] || close, held[606:512]};
      3'd3: flit_data = held[383:128];
      3'd4: flit_data = held[639:384];
      default: flit_data = held[255:0];
    endcase
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      idle_pending <= 1'b1;
      phase <= 3'd0;
      held_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (send_data_valid) begin
        next_valid <= 1'b1;
      end
      if (flit_taken && idle_pending) begin
        idle_pending <= 1'b0;
      end else if (flit_taken && phase == 3'd2 && next_valid) begin
        phase <= 3'd3;
        next_valid <= 1'b0;
      end else if (flit_taken && (phase == 3'd4 || close)) begin
        phase <= 3'd0;
        held_valid <= 1'b0;
      end else if (flit_taken) begin
        phase <= phase + 3'd1;
      end else if (!held_valid && next_valid) begin
        held_valid <= 1'b1;
        next_valid <= 1'b0;
      end
    end
  end

  // the second record joins the frame when the third flit is taken, and a take there needs only held_valid,
  // so the gate's enable is written without flit_valid, whose drain term comes late
  logic held_load;
  logic held_clk;

  assign held_load = next_valid & ((held_valid & !idle_pending & phase == 3'd2 & !stop & flit_ready) | !held_valid);

  cce_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= sent;
  end

endmodule
