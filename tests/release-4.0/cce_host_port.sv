module cce_host_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         sweep_done,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [9:0]   host_req_line,
  input  logic [511:0] host_req_wdata,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [511:0] host_rsp_rdata,
  output logic [1:0]   host_rsp_error,

  output logic         bank_valid,
  input  logic         bank_ready,
  output logic         bank_write,
  output logic [9:0]   bank_line,
  output logic [511:0] bank_wdata,
  input  logic         bank_rsp_valid,
  input  logic [511:0] bank_rsp_rdata,
  input  logic [1:0]   bank_rsp_error,

  output logic [3:0]   pending_write_valid,
  output logic [39:0]  pending_write_line,

  output logic         read_corrected,
  output logic         read_uncorrectable
);

  localparam int REQUESTS = 4;
  localparam int RESPONSES = 6;

  // request queue, entry 0 is issued to the banks
  logic [REQUESTS-1:0] request_valid;
  logic [REQUESTS-1:0] request_write;
  logic [9:0]          request_line [REQUESTS];
  logic [511:0]        request_data [REQUESTS];
  logic [2:0]          request_count;
  logic                request_push;
  logic                request_pop;
  logic [2:0]          request_count_next;

  // responses wait in a ring and then in one of two output registers, which the host reads in turn, so that
  // host_rsp_ready moves only the output select and the counts
  localparam int WAITING = RESPONSES - 2;

  logic [WAITING-1:0][511:0] waiting_data;
  logic [WAITING-1:0][1:0]   waiting_error;
  logic [WAITING-1:0]        waiting_write_slot;
  logic [WAITING-1:0]        waiting_read_slot;
  logic [2:0]                waiting_count;
  logic [511:0]              waiting_head_data;
  logic [1:0]                waiting_head_error;
  logic [1:0][511:0]         output_data;
  logic [1:0]                output_error [2];
  logic [1:0]                output_valid;
  logic                      output_read;
  logic                      output_fill;
  logic                      output_load;
  logic                      response_push;
  logic                      response_pop;

  // read credits
  logic [2:0] reads_outstanding;
  logic [2:0] reads_outstanding_next;

  assign request_push = host_req_valid & host_req_ready;
  assign request_pop = bank_valid & bank_ready;
  assign request_count_next = request_count + {2'd0, request_push} - {2'd0, request_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 3'd0;
      request_valid <= '0;
      host_req_ready <= 1'b0;
    end else begin
      request_count <= request_count_next;
      host_req_ready <= sweep_done & (request_count_next < 3'(REQUESTS));
      for (int i = 0; i < REQUESTS; i++) begin
        request_valid[i] <= i < int'(request_count_next);
      end
    end
  end

  // the first free entry takes the input in every cycle, which is harmless without a push, so that the late
  // host_req_valid reaches only the counts and not the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTS; i++) begin
      if (i == int'(request_count) - int'(request_pop)) begin
        request_write[i] <= host_req_write;
        request_line[i] <= host_req_line;
        request_data[i] <= host_req_wdata;
      end else if (request_pop && i < REQUESTS - 1) begin
        request_write[i] <= request_write[i + 1];
        request_line[i] <= request_line[i + 1];
        request_data[i] <= request_data[i + 1];
      end
    end
  end

  // issue
  // bank_valid is registered from the next head, so that the banks see it early in the cycle. a write that
  // entered an empty queue waits one cycle, in which the banks look up its dirty flag, and a read waits for
  // room for its response, so the host can hold responses back.
  logic head_fresh_next;
  logic head_write_next;
  logic read_credit_next;

  assign head_fresh_next = request_push & (int'(request_count) == int'(request_pop));

  always_comb begin
    if (head_fresh_next) begin
      head_write_next = host_req_write;
    end else if (request_pop) begin
      head_write_next = request_write[1];
    end else begin
      head_write_next = request_write[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= (request_count_next != 3'd0) & (head_write_next ? ~head_fresh_next : read_credit_next);
    end
  end

  assign bank_write = request_write[0];
  assign bank_line = request_line[0];
  assign bank_wdata = request_data[0];

  // read credits
  // both outcomes of the late response pop are formed ahead of it
  logic [2:0] reads_kept;
  logic [2:0] reads_popped;

  assign reads_kept = reads_outstanding + {2'd0, request_pop & ~bank_write};
  assign reads_popped = reads_kept - 3'd1;
  assign reads_outstanding_next = response_pop ? reads_popped : reads_kept;
  assign read_credit_next = response_pop ? (reads_popped < 3'(RESPONSES)) : (reads_kept < 3'(RESPONSES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 3'd0;
    end else begin
      reads_outstanding <= reads_outstanding_next;
    end
  end

  // writes not yet taken by their bank
  for (genvar k = 0; k < REQUESTS; k++) begin : g_pending
    assign pending_write_valid[k] = request_valid[k] & request_write[k];
    assign pending_write_line[10 * k +: 10] = pending_write_valid[k] ? request_line[k] : 10'd0;
  end

  // responses
  assign response_push = bank_rsp_valid;
  assign response_pop = host_rsp_valid & host_rsp_ready;

  always_comb begin
    waiting_head_data = '0;
    waiting_head_error = '0;
    for (int i = 0; i < WAITING; i++) begin
      if (waiting_read_slot[i]) begin
        waiting_head_data = waiting_head_data | waiting_data[i];
        waiting_head_error = waiting_head_error | waiting_error[i];
      end
    end
  end

  // an output register is refilled from the cycle after it was read, never in the cycle of the pop
  assign output_load = (waiting_count != 3'd0) & ~output_valid[output_fill];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= 3'd0;
      waiting_write_slot <= WAITING'(1);
      waiting_read_slot <= WAITING'(1);
      output_valid <= 2'b00;
      output_read <= 1'b0;
      output_fill <= 1'b0;
    end else begin
      waiting_count <= waiting_count + {2'd0, response_push} - {2'd0, output_load};
      if (response_push) begin
        waiting_write_slot <= {waiting_write_slot[WAITING-2:0], waiting_write_slot[WAITING-1]};
      end
      if (output_load) begin
        waiting_read_slot <= {waiting_read_slot[WAITING-2:0], waiting_read_slot[WAITING-1]};
        output_fill <= ~output_fill;
      end
      for (int k = 0; k < 2; k++) begin
        if (output_load && output_fill == k[0]) begin
          output_valid[k] <= 1'b1;
        end else if (response_pop && output_read == k[0]) begin
          output_valid[k] <= 1'b0;
        end
      end
      if (response_pop) begin
        output_read <= ~output_read;
      end
    end
  end

  // response ring entries
  logic [WAITING-1:0] waiting_clk;

  for (genvar i = 0; i < WAITING; i++) begin : g_waiting_gate
    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_push & waiting_write_slot[i]),
      .test_enable (test_enable),
      .gated_clk   (waiting_clk[i])
    );
  end

  for (genvar i = 0; i < WAITING; i++) begin : g_waiting_entry
    always_ff @(posedge waiting_clk[i]) begin
      waiting_data[i] <= bank_rsp_rdata;
      waiting_error[i] <= bank_rsp_error;
    end
  end

  // output data registers
  logic [1:0] output_clk;

  for (genvar k = 0; k < 2; k++) begin : g_output_gate
    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_load & (output_fill == k[0])),
      .test_enable (test_enable),
      .gated_clk   (output_clk[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_output_entry
    always_ff @(posedge output_clk[k]) begin
      output_data[k] <= waiting_head_data;
    end
  end

  // error bits are reset, so the error outputs are known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_error[0] <= 2'b00;
      output_error[1] <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (output_load && output_fill == k[0]) begin
          output_error[k] <= waiting_head_error;
        end
      end
    end
  end

  assign host_rsp_valid = output_valid[output_read];
  assign host_rsp_rdata = output_read ? output_data[1] : output_data[0];
  assign host_rsp_error = output_read ? output_error[1] : output_error[0];

  // error counts, one cycle after the response leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_corrected <= 1'b0;
      read_uncorrectable <= 1'b0;
    end else begin
      read_corrected <= response_pop & host_rsp_error[0];
      read_uncorrectable <= response_pop & host_rsp_error[1];
    end
  end

endmodule
