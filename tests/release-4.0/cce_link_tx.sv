module cce_link_tx (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_enable,
  input  logic         flit_valid,
  output logic         flit_ready,
  input  logic [255:0] flit_data,
  input  logic         flit_last,
  input  logic [1:0]   flit_frame,
  input  logic         flit_abort,
  output logic         flushing,
  output logic         flush_done,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  output logic [255:0] tx_data
);

  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b01;
  localparam logic [1:0] RELEASE = 2'b10;
  localparam logic [1:0] FRAME_ONE = 2'd2;
  localparam logic [1:0] FRAME_TWO = 2'd3;

  logic [1:0]         state;
  logic [1:0]         settle;
  logic               request_seen;
  logic               echo_seen;
  logic               clear;
  logic               flit_taken;
  logic               full;
  logic [4:0]         write_pointer;
  logic [4:0]         commit_pointer;
  logic [4:0]         publish_pointer;
  logic [4:0]         publish_next;
  logic [4:0]         publish_gray;
  logic [4:0]         read_gray_seen;
  logic [4:0]         read_binary;
  logic [15:0][255:0] flit_store;
  logic [1:0]         frame_store [16];

  logic         stop_seen;
  logic         request;
  logic         echo;
  logic         running;
  logic [4:0]   write_gray_seen;
  logic [4:0]   write_binary;
  logic [4:0]   read_pointer;
  logic [4:0]   read_next;
  logic [4:0]   read_gray;
  logic [4:0]   available;
  logic [2:0]   remaining;
  logic [1:0]   head_frame;
  logic [2:0]   head_length;
  logic         start;
  logic         advance;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ {1'b0, value[4:1]};
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // flush handshake, core side
  // stop is entered on a core reset or on the reader's request, and the
  // pointers are cleared only after the reader has seen it, because a running
  // side must never see the other side's pointer jump
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STOP;
      settle <= 2'd0;
    end else begin
      case (state)
        RUN: begin
          if (request_seen) begin
            state <= STOP;
            settle <= 2'd0;
          end
        end
        STOP: begin
          if (echo_seen && settle == 2'd3) begin
            state <= RELEASE;
          end else if (echo_seen) begin
            settle <= settle + 2'd1;
          end
        end
        default: begin
          if (!echo_seen) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= state == RELEASE && !echo_seen;
    end
  end

  assign flushing = state != RUN;
  assign clear = state == STOP && echo_seen;

  cce_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  cce_sync u_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (echo),
    .q     (echo_seen)
  );

  // write side
  // a frame is published one entry a cycle once its last flit is written, and
  // the pointers are cleared by the handshake rather than by the core reset
  assign full = (write_pointer ^ read_binary) == 5'b10000;
  assign flit_ready = state == RUN && !full;
  assign flit_taken = flit_valid && flit_ready;
  assign publish_next = publish_pointer + 5'd1;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      write_pointer <= 5'd0;
      commit_pointer <= 5'd0;
    end else begin
      if (flit_abort) begin
        write_pointer <= commit_pointer;
      end else if (flit_taken) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (flit_taken && flit_last) begin
        commit_pointer <= write_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      publish_pointer <= 5'd0;
      publish_gray <= 5'd0;
    end else if (state == RUN && publish_pointer != commit_pointer) begin
      publish_pointer <= publish_next;
      publish_gray <= to_gray(publish_next);
    end
  end

  // flit store, one gated clock per entry
  // the entry at the write pointer loads whenever the FIFO has room, taken or not, because flit_valid comes
  // through the packer's drain logic and is too late for the gate. an entry loaded without a take lies beyond
  // the commit pointer, so it is never published before a taken flit overwrites it.
  logic [15:0] flit_entry_clk;

  for (genvar i = 0; i < 16; i++) begin : g_flit_gate
    cce_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (flit_ready && write_pointer[3:0] == 4'(i)),
      .test_enable (test_enable),
      .gated_clk   (flit_entry_clk[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_flit_entry
    always_ff @(posedge flit_entry_clk[i]) begin
      flit_store[i] <= flit_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flit_taken && flit_last) begin
      frame_store[commit_pointer[3:0]] <= flit_frame;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    cce_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  always_ff @(posedge core_clk) begin
    read_binary <= from_gray(read_gray_seen);
  end

  // flush handshake, link side
  cce_sync u_stop_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (state[0]),
    .q     (stop_seen)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      request <= 1'b1;
      echo <= 1'b0;
    end else begin
      echo <= stop_seen;
      if (stop_seen) begin
        request <= 1'b0;
      end
    end
  end

  assign running = !request && !stop_seen;

  // read side, a whole frame at a time
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    cce_sync u_sync (
      .clk   (tx_clk),
      .rst_n (tx_rst_n),
      .d     (publish_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  always_ff @(posedge tx_clk) begin
    write_binary <= from_gray(write_gray_seen);
  end

  assign available = write_binary - read_pointer;
  assign head_frame = frame_store[read_pointer[3:0]];

  always_comb begin
    case (head_frame)
      FRAME_TWO: head_length = 3'd5;
      FRAME_ONE: head_length = 3'd3;
      default: head_length = 3'd1;
    endcase
  end

  assign start = running && remaining == 3'd0 && available != 5'd0 && available >= {2'd0, head_length};
  assign advance = start || (running && remaining != 3'd0);
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || !running) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      remaining <= 3'd0;
      tx_valid <= 1'b0;
    end else if (advance) begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
      remaining <= start ? head_length - 3'd1 : remaining - 3'd1;
      tx_valid <= !start || head_length != 3'd1;
    end else begin
      tx_valid <= 1'b0;
    end
  end

  // output data
  logic tx_data_clk;

  cce_clock_gate u_tx_data_gate (
    .clk         (tx_clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (tx_data_clk)
  );

  always_ff @(posedge tx_data_clk) begin
    tx_data <= flit_store[read_pointer[3:0]];
  end

endmodule
