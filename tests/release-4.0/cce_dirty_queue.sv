module cce_dirty_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic [19:0] next_sequence,
  input  logic        push_valid,
  input  logic [9:0]  push_line,

  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [9:0]  pop_line,
  output logic        empty
);

  localparam int SLOTS = 6;

  // sequence numbers
  logic sequence_clk;

  cce_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (push_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      next_sequence <= 20'd0;
    end else begin
      next_sequence <= next_sequence + 20'd1;
    end
  end

  // push side, gathers six lines per word
  logic [9:0] gather_line [SLOTS];
  logic [2:0] gather_count;
  logic       gather_full;
  logic [63:0] gather_word;

  // word format: line k in bits 10k+9:10k, count in bits 62:60
  always_comb begin
    gather_word = '0;
    for (int k = 0; k < SLOTS; k++) begin
      gather_word[10 * k +: 10] = gather_line[k];
    end
    gather_word[62:60] = gather_count;
  end

  // ring of 256 words in two macros
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] ring_words;
  logic       ring_write;
  logic       ring_read;
  logic       read_pending;
  logic       read_upper;
  logic [63:0] read_word_low;
  logic [63:0] read_word_high;
  logic [63:0] read_word;

  // pop side, lines[0] is offered
  logic [9:0] output_line [SLOTS];
  logic [2:0] output_count;
  logic       pop;
  logic       output_empty_next;
  logic       bypass;

  assign pop = pop_valid & pop_ready;
  assign output_empty_next = (output_count == 3'd0) | ((output_count == 3'd1) & pop);
  assign gather_full = gather_count == 3'(SLOTS);

  // the gathered word goes straight to the pop side while the ring is empty
  assign bypass = output_empty_next & ~read_pending & (ring_words == 9'd0) & (gather_count != 3'd0);
  assign ring_read = output_empty_next & ~read_pending & (ring_words != 9'd0);
  assign ring_write = gather_full & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count <= 3'd0;
    end else if (bypass | ring_write) begin
      gather_count <= {2'd0, push_valid};
    end else if (push_valid) begin
      gather_count <= gather_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (push_valid && ((bypass | ring_write) ? k == 0 : k == int'(gather_count))) begin
        gather_line[k] <= push_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      ring_words <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (ring_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      ring_words <= ring_words + {8'd0, ring_write} - {8'd0, ring_read};
      read_pending <= ring_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read) begin
      read_upper <= read_pointer[7];
    end
  end

  cce_sram_128x64 u_ring0 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (ring_write & ~write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (gather_word),
    .read          (ring_read & ~read_pointer[7]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_low)
  );

  cce_sram_128x64 u_ring1 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write         (ring_write & write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (gather_word),
    .read          (ring_read & read_pointer[7]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_high)
  );

  assign read_word = read_upper ? read_word_high : read_word_low;

  // pop side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 3'd0;
    end else if (read_pending) begin
      output_count <= read_word[62:60];
    end else if (bypass) begin
      output_count <= gather_count;
    end else if (pop) begin
      output_count <= output_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (read_pending) begin
        output_line[k] <= read_word[10 * k +: 10];
      end else if (bypass) begin
        output_line[k] <= gather_line[k];
      end else if (pop && k < SLOTS - 1) begin
        output_line[k] <= output_line[k + 1];
      end
    end
  end

  assign pop_valid = output_count != 3'd0;
  assign pop_line = output_line[0];
  assign empty = (gather_count == 3'd0) & (ring_words == 9'd0) & ~read_pending & (output_count == 3'd0);

endmodule
