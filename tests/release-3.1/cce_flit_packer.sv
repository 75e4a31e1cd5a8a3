module cce_flit_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         rewind,
  input  logic         flushing,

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
    held <= next;
  end

endmodule
