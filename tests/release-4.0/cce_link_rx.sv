module cce_link_rx (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         test_enable,
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_data,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         flit_valid,
  output logic [95:0]  flit_data,
  output logic         rx_reset_done
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // acknowledgments use only the low 96 bits
  logic [159:0] unused_data;

  assign unused_data = link_rx_data[255:96];

  // input registers
  logic        rx_valid_q;
  logic [95:0] rx_data_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= link_rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_data_q <= link_rx_data[95:0];
  end

  // core reset, launched from a flop
  logic core_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // the core reset is seen in the RX domain by a synchronizer that no RX reset clears.
  // clearing it during an RX reset would clear the write pointer while the core reads.
  logic core_reset_rx;

  cce_sync #(.STAGES(2)) u_core_reset_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_reset_rx)
  );

  // rx reset state and generation
  // every word carries the generation, which flips when an RX reset starts. The core drops words of
  // an older generation, so an RX reset flushes the FIFO without moving either pointer.
  logic rx_reset_q;
  logic generation;

  always_ff @(posedge rx_clk) begin
    rx_reset_q <= !rx_rst_n;
  end

  always_ff @(posedge rx_clk) begin
    if (core_reset_rx) begin
      generation <= 1'b0;
    end else if (!rx_rst_n && !rx_reset_q) begin
      generation <= !generation;
    end
  end

  // write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_rx;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    fifo_full;
  logic                    fifo_write;
  logic [DEPTH-1:0][96:0]  fifo_word;

  assign fifo_full = write_gray == {~read_gray_rx[POINTER_BITS-1:POINTER_BITS-2], read_gray_rx[POINTER_BITS-3:0]};
  assign fifo_write = rx_valid_q && rx_rst_n && !core_reset_rx && !fifo_full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (core_reset_rx) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // FIFO words, one gated clock per word
  logic [DEPTH-1:0] word_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word_gate
    cce_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (fifo_write && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (word_clk[i])
    );
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    always_ff @(posedge word_clk[i]) begin
      fifo_word[i] <= {generation, rx_data_q};
    end
  end

  // read pointer into the rx domain
  // left without a reset for the same reason as the core reset synchronizer: a cleared copy
  // after an RX reset could read as a full FIFO and drop the first flit.
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_sync
    cce_sync #(.STAGES(2)) u_read_sync (
      .clk   (rx_clk),
      .rst_n (1'b1),
      .d     (read_gray[bit_index]),
      .q     (read_gray_rx[bit_index])
    );
  end

  // write pointer, generation and rx reset into the core domain
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    generation_core;
  logic                    rx_reset_core;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_sync
    cce_sync #(.STAGES(2)) u_write_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  cce_sync #(.STAGES(2)) u_generation_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (generation),
    .q     (generation_core)
  );

  cce_sync #(.STAGES(2)) u_rx_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_reset_q),
    .q     (rx_reset_core)
  );

  // read side
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    fifo_empty;
  logic [96:0]             head_word;

  assign fifo_empty = read_gray == write_gray_core;
  assign read_pointer_next = read_pointer + 1'b1;
  assign head_word = fifo_word[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!fifo_empty) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // flit output
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= !fifo_empty && head_word[96] == generation_core;
    end
  end

  logic flit_data_clk;

  cce_clock_gate u_flit_data_gate (
    .clk         (core_clk),
    .enable      (!fifo_empty),
    .test_enable (test_enable),
    .gated_clk   (flit_data_clk)
  );

  always_ff @(posedge flit_data_clk) begin
    flit_data <= head_word[95:0];
  end

  // end of an rx reset
  logic rx_reset_core_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_reset_core_q <= 1'b0;
      rx_reset_done <= 1'b0;
    end else begin
      rx_reset_core_q <= rx_reset_core;
      rx_reset_done <= rx_reset_core_q && !rx_reset_core;
    end
  end

endmodule
