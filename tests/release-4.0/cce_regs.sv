module cce_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  output logic        stream_enable,
  output logic        simplex,
  output logic [1:0]  inject_mode,
  output logic [2:0]  inject_word,
  input  logic        inject_taken,

  input  logic        sweep_done,
  input  logic        start_acked,
  input  logic        log_full,
  input  logic        resend_active,

  input  logic        host_corrected,
  input  logic        host_uncorrectable,
  input  logic        stream_corrected,
  input  logic        stream_uncorrectable,
  input  logic        ue_valid,
  input  logic [9:0]  ue_line,
  input  logic        ack_drop,
  input  logic        nak_taken,
  input  logic        timeout,
  input  logic        record_built,

  input  logic [19:0] acked_sequence,
  input  logic [19:0] next_sequence,
  input  logic [7:0]  epoch
);

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h02;
  localparam logic [7:0] ADDRESS_ECC_INJECT    = 8'h03;
  localparam logic [7:0] ADDRESS_CORRECTED     = 8'h04;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] ADDRESS_UE_LINE       = 8'h06;
  localparam logic [7:0] ADDRESS_ACK_DROPS     = 8'h07;
  localparam logic [7:0] ADDRESS_NAKS          = 8'h08;
  localparam logic [7:0] ADDRESS_TIMEOUTS      = 8'h09;
  localparam logic [7:0] ADDRESS_ACKED_SEQ     = 8'h0A;
  localparam logic [7:0] ADDRESS_NEXT_SEQ      = 8'h0B;
  localparam logic [7:0] ADDRESS_EPOCH         = 8'h0C;
  localparam logic [7:0] ADDRESS_RECORDS       = 8'h0D;

  localparam logic [31:0] IDENTITY = 32'h4D43_4345;

  // add of one or two events, held at the top
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // write strobes
  logic        write;
  logic [26:0] unused_write_data;

  assign write = access_valid && access_write;
  assign unused_write_data = access_write_data[31:5];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= 1'b1;
    end else if (write && access_address == ADDRESS_CONTROL) begin
      stream_enable <= access_write_data[0];
    end
  end

  // simplex release (release 3.1): at 1 the release gate lets descriptors leave without their acknowledgments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      simplex <= 1'b0;
    end else if (write && access_address == ADDRESS_CONTROL) begin
      simplex <= access_write_data[1];
    end
  end

  // error injection
  // a write in the same cycle as inject_taken arms the injection again, because the host write
  // that was taken used the earlier setting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mode <= '0;
      inject_word <= '0;
    end else if (write && access_address == ADDRESS_ECC_INJECT) begin
      inject_mode <= access_write_data[1:0];
      inject_word <= access_write_data[4:2];
    end else if (inject_taken) begin
      inject_mode <= '0;
      inject_word <= '0;
    end
  end

  // counters
  // a write clears a counter, and an event in the same cycle is counted after the clear. each counter's gate
  // opens on its events, its clearing write and the reset.
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] ack_drop_count;
  logic [15:0] nak_count;
  logic [15:0] timeout_count;
  logic [15:0] record_count;
  logic [1:0]  corrected_events;
  logic [1:0]  uncorrectable_events;

  assign corrected_events = {1'b0, host_corrected} + {1'b0, stream_corrected};
  assign uncorrectable_events = {1'b0, host_uncorrectable} + {1'b0, stream_uncorrectable};

  logic corrected_clk;

  cce_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == ADDRESS_CORRECTED) || corrected_events != 2'd0),
    .test_enable (test_enable),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else if (write && access_address == ADDRESS_CORRECTED) begin
      corrected_count <= {14'd0, corrected_events};
    end else begin
      corrected_count <= saturating_add(corrected_count, corrected_events);
    end
  end

  logic uncorrectable_clk;

  cce_clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == ADDRESS_UNCORRECTABLE) || uncorrectable_events != 2'd0),
    .test_enable (test_enable),
    .gated_clk   (uncorrectable_clk)
  );

  always_ff @(posedge uncorrectable_clk) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
    end else if (write && access_address == ADDRESS_UNCORRECTABLE) begin
      uncorrectable_count <= {14'd0, uncorrectable_events};
    end else begin
      uncorrectable_count <= saturating_add(uncorrectable_count, uncorrectable_events);
    end
  end

  logic ack_drop_clk;

  cce_clock_gate u_ack_drop_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == ADDRESS_ACK_DROPS) || ack_drop),
    .test_enable (test_enable),
    .gated_clk   (ack_drop_clk)
  );

  always_ff @(posedge ack_drop_clk) begin
    if (!rst_n) begin
      ack_drop_count <= '0;
    end else if (write && access_address == ADDRESS_ACK_DROPS) begin
      ack_drop_count <= {15'd0, ack_drop};
    end else begin
      ack_drop_count <= saturating_add(ack_drop_count, {1'b0, ack_drop});
    end
  end

  logic nak_clk;

  cce_clock_gate u_nak_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == ADDRESS_NAKS) || nak_taken),
    .test_enable (test_enable),
    .gated_clk   (nak_clk)
  );

  always_ff @(posedge nak_clk) begin
    if (!rst_n) begin
      nak_count <= '0;
    end else if (write && access_address == ADDRESS_NAKS) begin
      nak_count <= {15'd0, nak_taken};
    end else begin
      nak_count <= saturating_add(nak_count, {1'b0, nak_taken});
    end
  end

  logic timeout_clk;

  cce_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == ADDRESS_TIMEOUTS) || timeout),
    .test_enable (test_enable),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (write && access_address == ADDRESS_TIMEOUTS) begin
      timeout_count <= {15'd0, timeout};
    end else begin
      timeout_count <= saturating_add(timeout_count, {1'b0, timeout});
    end
  end

  logic record_clk;

  cce_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (!rst_n || (write && access_address == ADDRESS_RECORDS) || record_built),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else if (write && access_address == ADDRESS_RECORDS) begin
      record_count <= {15'd0, record_built};
    end else begin
      record_count <= record_count + 16'd1;
    end
  end

  // last uncorrectable line
  logic       ue_line_valid;
  logic [9:0] ue_line_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ue_line_valid <= 1'b0;
      ue_line_number <= '0;
    end else if (ue_valid) begin
      ue_line_valid <= 1'b1;
      ue_line_number <= ue_line;
    end else if (write && access_address == ADDRESS_UE_LINE) begin
      ue_line_valid <= 1'b0;
      ue_line_number <= '0;
    end
  end

  // read
  logic [31:0] read_data;
  logic        unmapped;

  always_comb begin
    read_data = '0;
    unmapped = 1'b0;
    case (access_address)
      ADDRESS_ID:            read_data = IDENTITY;
      ADDRESS_CONTROL:       read_data = {30'd0, simplex, stream_enable};
      ADDRESS_STATUS:        read_data = {28'd0, resend_active, log_full, start_acked, sweep_done};
      ADDRESS_ECC_INJECT:    read_data = {27'd0, inject_word, inject_mode};
      ADDRESS_CORRECTED:     read_data = {16'd0, corrected_count};
      ADDRESS_UNCORRECTABLE: read_data = {16'd0, uncorrectable_count};
      ADDRESS_UE_LINE:       read_data = {ue_line_valid, 21'd0, ue_line_number};
      ADDRESS_ACK_DROPS:     read_data = {16'd0, ack_drop_count};
      ADDRESS_NAKS:          read_data = {16'd0, nak_count};
      ADDRESS_TIMEOUTS:      read_data = {16'd0, timeout_count};
      ADDRESS_ACKED_SEQ:     read_data = {12'd0, acked_sequence};
      ADDRESS_NEXT_SEQ:      read_data = {12'd0, next_sequence};
      ADDRESS_EPOCH:         read_data = {24'd0, epoch};
      ADDRESS_RECORDS:       read_data = {16'd0, record_count};
      default:               unmapped = 1'b1;
    endcase
  end

  // response one cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  logic response_clk;

  cce_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      access_read_data <= '0;
      access_error <= 1'b0;
    end else begin
      access_read_data <= read_data;
      access_error <= unmapped;
    end
  end

endmodule
