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
  localparam int RESPONSES = 5;

  // request queue, entry 0 is issued to the banks
  logic [REQUESTS-1:0] request_valid;
  logic [REQUESTS-1:0] request_write;
  logic [9:0]          request_line [REQUESTS];
  logic [511:0]        request_data [REQUESTS];
  logic [2:0]          request_count;
  logic                request_push;
  logic                request_pop;
  logic [2:0]          request_count_next;

  // response queue, entry 0 is offered to the host
  logic                 response_head_valid;
  logic [511:0]         response_data [RESPONSES];
  logic [1:0]           response_error [RESPONSES];
  logic [2:0]           response_count;
  logic [2:0]           response_count_next;
  logic                 response_push;
  logic                 response_pop;

  // read credits
  logic [2:0] reads_outstanding;
  logic [2:0] reads_outstanding_next;
  logic       read_credit;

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

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTS; i++) begin
      if (request_push && i == int'(request_count) - int'(request_pop)) begin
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
  assign bank_valid = request_valid[0] & (request_write[0] | read_credit);
  assign bank_write = request_write[0];
  assign bank_line = request_line[0];
  assign bank_wdata = request_data[0];

  // a read issues only with room for its response, so the host can hold responses back
  assign reads_outstanding_next = reads_outstanding + {2'd0, request_pop & ~bank_write} - {2'd0, response_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 3'd0;
      read_credit <= 1'b0;
    end else begin
      reads_outstanding <= reads_outstanding_next;
      read_credit <= reads_outstanding_next < 3'(RESPONSES);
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

  assign response_count_next = response_count + {2'd0, response_push} - {2'd0, response_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= 3'd0;
      response_head_valid <= 1'b0;
    end else begin
      response_count <= response_count_next;
      response_head_valid <= response_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESPONSES; i++) begin
      if (response_push && i == int'(response_count) - int'(response_pop)) begin
        response_data[i] <= bank_rsp_rdata;
        response_error[i] <= bank_rsp_error;
      end else if (response_pop && i < RESPONSES - 1) begin
        response_data[i] <= response_data[i + 1];
        response_error[i] <= response_error[i + 1];
      end
    end
  end

  assign host_rsp_valid = response_head_valid;
  assign host_rsp_rdata = response_data[0];
  assign host_rsp_error = response_error[0];

  // error counts
  assign read_corrected = response_pop & host_rsp_error[0];
  assign read_uncorrectable = response_pop & host_rsp_error[1];

endmodule
