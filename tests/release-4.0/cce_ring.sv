module cce_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [5:0] NODE          = 6'h2C;

  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_DATA,
    ACCESS,
    SEND_HEADER,
    SEND_DATA
  } ring_state_t;

  // handshake signals between the domains
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic core_running;
  logic core_running_ring;
  logic [31:0] response_data;
  logic        response_error;

  // ring side
  ring_state_t state;
  logic [31:0] header;
  logic [31:0] data;
  logic        for_this_node;
  logic        in_transfer;
  logic        out_transfer;
  logic        answered;
  logic        finish;
  logic        response_flag;
  logic [31:0] response_word;

  assign in_transfer = ring_in_valid && ring_in_ready;
  assign out_transfer = ring_out_valid && ring_out_ready;
  assign for_this_node = (header[31:30] == KIND_READ || header[31:30] == KIND_WRITE) && header[29:24] == NODE;

  // an access is answered with the error bit while the core is in reset, without waiting for it.
  assign answered = request && acknowledge_ring;
  assign finish = state == ACCESS && (answered || !core_running_ring);
  assign response_flag = answered ? response_error : 1'b1;

  always_comb begin
    if (header[31:30] == KIND_WRITE) begin
      response_word = data;
    end else if (answered) begin
      response_word = response_data;
    end else begin
      response_word = '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= TAKE_HEADER;
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        TAKE_HEADER: begin
          ring_in_ready <= 1'b1;
          if (in_transfer) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (in_transfer) begin
            ring_in_ready <= 1'b0;
            if (for_this_node) begin
              state <= ACCESS;
            end else begin
              state <= SEND_HEADER;
              ring_out_valid <= 1'b1;
            end
          end
        end
        ACCESS: begin
          if (finish) begin
            state <= SEND_HEADER;
            ring_out_valid <= 1'b1;
            request <= 1'b0;
          end else if (!request && !acknowledge_ring) begin
            request <= 1'b1;
          end
        end
        SEND_HEADER: begin
          if (out_transfer) begin
            state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          if (out_transfer) begin
            state <= TAKE_HEADER;
            ring_out_valid <= 1'b0;
            ring_in_ready <= 1'b1;
          end
        end
        default: begin
          state <= TAKE_HEADER;
        end
      endcase
    end
  end

  // packet words
  logic take_header;
  logic take_data;
  logic send_data;
  logic header_clk;
  logic data_clk;
  logic out_data_clk;

  assign take_header = in_transfer && state == TAKE_HEADER;
  assign take_data = in_transfer && state == TAKE_DATA;
  assign send_data = out_transfer && state == SEND_HEADER;

  cce_clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (take_header),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= ring_in_data;
  end

  cce_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (take_data || finish),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= finish ? response_word : ring_in_data;
  end

  cce_clock_gate u_out_data_gate (
    .clk         (ring_clk),
    .enable      (take_data || finish || send_data),
    .test_enable (test_enable),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (send_data) begin
      ring_out_data <= data;
    end else if (finish) begin
      ring_out_data <= {KIND_RESPONSE, NODE, header[23:16], response_flag, 15'd0};
    end else begin
      ring_out_data <= header;
    end
  end

  // synchronizers into the ring domain
  cce_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  cce_sync #(.STAGES(2)) u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_running),
    .q     (core_running_ring)
  );

  // core side
  always_ff @(posedge core_clk) begin
    core_running <= core_rst_n;
  end

  cce_sync #(.STAGES(2)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  logic busy;
  logic start;

  assign start = request_core && !busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_core) begin
        busy <= 1'b0;
      end
      if (busy && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the request's header and data are held in the ring domain until the acknowledge returns,
  // so they are taken here once, when the synchronized request rises.
  // the gate also opens in reset, so that the access registers take their reset value
  logic access_clk;

  cce_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (start || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_write <= header[31:30] == KIND_WRITE;
      access_address <= header[23:16];
      access_write_data <= data;
    end
  end

  // the response is held for the ring domain, which reads it only after the acknowledge is seen.
  // it has no reset, so that a core reset cannot change it while the ring domain takes it.
  logic response_clk;

  cce_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (busy && access_done),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= access_read_data;
    response_error <= access_error;
  end

endmodule
