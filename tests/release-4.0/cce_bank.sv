module cce_bank #(
  parameter int BANKS = 4,
  parameter int BANK = 0,
  localparam int INDEX_BITS = $clog2(1024 / BANKS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  output logic                  sweep_done,

  input  logic                  host_valid,
  output logic                  host_ready,
  input  logic                  host_write,
  input  logic [INDEX_BITS-1:0] host_index,
  input  logic [511:0]          host_wdata,
  input  logic                  host_advance,
  input  logic                  host_behind,
  input  logic [INDEX_BITS-1:0] host_next_index,
  input  logic [1:0]            inject_mode,
  input  logic [2:0]            inject_word,
  output logic                  inject_taken,
  output logic                  host_rsp_valid,
  output logic [511:0]          host_rsp_rdata,
  output logic [1:0]            host_rsp_error,

  input  logic [19:0]           next_sequence,
  output logic                  sequence_taken,
  output logic [INDEX_BITS-1:0] sequence_index,

  input  logic                  stream_valid,
  output logic                  stream_ready,
  input  logic [INDEX_BITS-1:0] stream_index,
  output logic                  stream_rsp_valid,
  output logic [511:0]          stream_rsp_data,
  output logic [1:0]            stream_rsp_error,
  output logic [11:0]           stream_rsp_version,
  output logic [19:0]           stream_rsp_sequence,

  input  logic                  retire_valid,
  input  logic                  retire_first,
  output logic                  retire_ready,
  input  logic [INDEX_BITS-1:0] retire_index,
  input  logic [11:0]           retire_version,

  input  logic                  lookup_valid,
  input  logic                  lookup_aged,
  input  logic                  lookup_first,
  output logic                  lookup_ready,
  input  logic [INDEX_BITS-1:0] lookup_index,
  output logic                  lookup_rsp_valid,
  output logic                  lookup_rsp_wait,
  output logic [19:0]           lookup_rsp_sequence
);

  localparam int LINES = 1024 / BANKS;
  localparam int ROWS = LINES / 256;
  localparam int ENTRIES = 8;

  // line state fields
  localparam int VERSION_LSB = 0;
  localparam int SEQUENCE_LSB = 12;
  localparam int DIRTY_BIT = 32;
  localparam int IN_FLIGHT_BIT = 33;

  // clearing sweep
  logic       sweeping;
  logic [7:0] sweep_address;

  assign sweeping = ~sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // dirty flags of the lines
  // the flag of the next host request is looked up a cycle ahead, for the line that stays at the head of the
  // host port and for the one behind it, and corrected for that cycle's own updates
  logic [LINES-1:0] dirty;
  logic             host_clean;
  logic             stay_clean;
  logic             next_clean;
  logic             advanced;
  logic             stream_go;
  logic             host_go;

  always_ff @(posedge clk) begin
    advanced <= host_advance;
    stay_clean <= ~dirty[host_index] | (stream_go & (stream_index == host_index));
    next_clean <= (~dirty[host_next_index] & ~(host_go & host_write & (host_index == host_next_index)))
                | (stream_go & (stream_index == host_next_index));
  end

  assign host_clean = host_write & (advanced ? next_clean : stay_clean);

  // write-back buffer
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] entry_index;
  logic [ENTRIES-1:0][33:0]           entry_state;
  logic [3:0]                         occupancy;
  logic                               nearly_full;

  // stage M registers
  logic                  m_valid;
  logic                  m_stream;
  logic                  m_host_read;
  logic                  m_host_clean;
  logic                  m_retire;
  logic                  m_lookup;
  logic                  m_hit;
  logic [ENTRIES-1:0]    m_target;
  logic [INDEX_BITS-1:0] m_index;
  logic [11:0]           m_retire_version;
  logic                  m_writes;
  logic                  m_read;

  assign m_writes = m_stream | m_host_clean | m_retire;
  assign m_read = m_stream | m_host_read;

  // arbitration
  // retires and lookups use the state port beside host reads and writes to dirty lines. a retire goes after a
  // write to a clean line until half the log waits for the retire walk (retire_first) and ahead of it from then
  // on, so that a run of clean writes to one bank neither fills the log nor empties the dirty queue. only a
  // write to a clean line takes a state slot and a buffer entry, so only such a write waits on a nearly full
  // buffer or an urgent retire.
  // a lookup goes after both until its descriptor has waited long. lookup_aged puts it ahead of a retire that is
  // not urgent, which the log can afford, and lookup_first also ahead of clean writes and urgent retires, which
  // bounds its wait by the streamer's read and the drain. both are only set with lookup_valid.
  // a clean write accepted after a waiting descriptor of its line (host_behind) waits for that lookup.
  logic retire_go;
  logic lookup_go;
  logic retire_urgent;
  logic retire_state;
  logic host_state;
  logic lookup_over_retire;

  assign retire_urgent = retire_first & retire_valid;
  assign lookup_over_retire = lookup_first | (lookup_aged & ~retire_first);
  assign host_state = host_valid & host_clean & ~retire_urgent & ~lookup_first & ~host_behind;
  assign retire_state = retire_valid & ~lookup_over_retire;

  assign stream_ready = sweep_done;
  assign host_ready = sweep_done & ~stream_valid & ~(host_clean & (nearly_full | retire_urgent | lookup_first | host_behind));
  assign retire_ready = sweep_done & ~stream_valid & ~nearly_full & ~host_state & ~lookup_over_retire;
  assign lookup_ready = sweep_done & ~stream_valid & ~nearly_full & ~host_state & (lookup_over_retire | ~retire_valid);

  assign stream_go = stream_valid & stream_ready;
  assign host_go = host_valid & host_ready;
  assign retire_go = retire_valid & retire_ready;
  assign lookup_go = lookup_valid & lookup_ready;

  // request line
  logic [INDEX_BITS-1:0] request_index;

  always_comb begin
    if (stream_valid) begin
      request_index = stream_index;
    end else if (host_state) begin
      request_index = host_index;
    end else if (retire_state) begin
      request_index = retire_index;
    end else begin
      request_index = lookup_index;
    end
  end

  // state bypass compare
  logic [ENTRIES-1:0] pending_target;
  logic [ENTRIES-1:0] hit_vector;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] request_target;
  logic               request_hit;
  logic               request_writes;
  logic               request_allocates;

  // every requester's line is compared, so that the grant only selects a result
  logic [ENTRIES-1:0] stream_match;
  logic [ENTRIES-1:0] host_match;
  logic [ENTRIES-1:0] retire_match;
  logic [ENTRIES-1:0] lookup_match;

  assign pending_target = (m_valid & m_writes) ? m_target : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign stream_match[e] = (entry_valid[e] & (entry_index[e] == stream_index)) | (pending_target[e] & (m_index == stream_index));
    assign host_match[e] = (entry_valid[e] & (entry_index[e] == host_index)) | (pending_target[e] & (m_index == host_index));
    assign retire_match[e] = (entry_valid[e] & (entry_index[e] == retire_index)) | (pending_target[e] & (m_index == retire_index));
    assign lookup_match[e] = (entry_valid[e] & (entry_index[e] == lookup_index)) | (pending_target[e] & (m_index == lookup_index));
  end

  always_comb begin
    if (stream_valid) begin
      hit_vector = stream_match;
    end else if (host_state) begin
      hit_vector = host_match;
    end else if (retire_state) begin
      hit_vector = retire_match;
    end else begin
      hit_vector = lookup_match;
    end
  end
  assign request_hit = |hit_vector;
  assign free_vector = ~entry_valid & ~pending_target;

  always_comb begin
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_vector[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  assign request_target = request_hit ? hit_vector : first_free;
  assign request_writes = stream_go | (host_go & host_clean) | retire_go;
  assign request_allocates = request_writes & ~request_hit;

  // drain
  logic [ENTRIES-1:0]    drain_candidates;
  logic [ENTRIES-1:0]    drain_select;
  logic                  drain;
  logic [INDEX_BITS-1:0] drain_index;
  logic [33:0]           drain_state;
  logic                  state_wanted;

  assign drain_candidates = entry_valid & ~pending_target;

  always_comb begin
    drain_select = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (drain_candidates[e]) begin
        drain_select = '0;
        drain_select[e] = 1'b1;
      end
    end
  end

  always_comb begin
    drain_index = '0;
    drain_state = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (drain_select[e]) begin
        drain_index = drain_index | entry_index[e];
        drain_state = drain_state | entry_state[e];
      end
    end
  end

  assign state_wanted = stream_valid | (host_valid & host_clean) | retire_go | lookup_go;
  assign drain = sweep_done & (|drain_candidates) & ~stream_valid & (nearly_full | ~state_wanted);

  // buffer occupancy
  // the count holds valid entries, and the allocation in stage M is added through its own register, so that
  // the late allocation decision ends at a flip-flop
  logic       m_allocates;
  logic [3:0] occupancy_next;
  logic       occupancy_six;
  logic       occupancy_seven;

  assign nearly_full = occupancy_seven | (occupancy_six & m_allocates);

  always_comb begin
    occupancy_next = occupancy;
    if (m_allocates & ~drain) begin
      occupancy_next = occupancy + 4'd1;
    end else if (drain & ~m_allocates) begin
      occupancy_next = occupancy - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 4'd0;
      occupancy_six <= 1'b0;
      occupancy_seven <= 1'b0;
      m_allocates <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      occupancy_six <= occupancy_next == 4'd6;
      occupancy_seven <= occupancy_next >= 4'd7;
      m_allocates <= request_allocates;
    end
  end

  // row decode
  logic [ROWS-1:0] data_row;
  logic [ROWS-1:0] state_row;
  logic [ROWS-1:0] m_row;
  logic [ROWS-1:0] m_data_row;
  logic [INDEX_BITS-1:0] data_index;
  logic [INDEX_BITS-1:0] state_index;

  assign data_index = stream_valid ? stream_index : host_index;
  assign state_index = drain ? drain_index : request_index;

  if (ROWS == 1) begin : g_one_row
    assign data_row = 1'b1;
    assign state_row = 1'b1;
    assign m_row = 1'b1;
  end else begin : g_two_rows
    assign data_row = {data_index[INDEX_BITS-1], ~data_index[INDEX_BITS-1]};
    assign state_row = {state_index[INDEX_BITS-1], ~state_index[INDEX_BITS-1]};
    assign m_row = {m_index[INDEX_BITS-1], ~m_index[INDEX_BITS-1]};
  end

  // data and check macro inputs
  logic [ROWS-1:0] data_select;
  logic            data_write;
  logic [7:0]      data_address;
  logic [511:0]    inject_mask;
  logic [511:0]    data_wdata;
  logic [63:0]     check_wdata;
  logic [63:0]     encoded_check;

  always_comb begin
    inject_mask = '0;
    inject_mask[64 * inject_word] = inject_mode != 2'd0;
    inject_mask[64 * inject_word + 1] = inject_mode[1];
  end

  assign data_select = sweeping ? '1 : ((stream_valid | host_valid) ? data_row : '0);
  assign data_write = sweeping | (host_go & host_write);
  assign data_address = sweeping ? sweep_address : data_index[7:0];
  assign data_wdata = sweeping ? '0 : host_wdata ^ inject_mask;
  assign check_wdata = sweeping ? '0 : encoded_check;
  assign inject_taken = host_go & host_write & (inject_mode != 2'd0);

  // state macro inputs
  logic [ROWS-1:0] state_select;
  logic            state_write;
  logic [7:0]      state_address;
  logic [33:0]     state_wdata;

  assign state_select = sweeping ? '1 : (((sweep_done & state_wanted) | drain) ? state_row : '0);
  assign state_write = sweeping | drain;
  assign state_address = sweeping ? sweep_address : state_index[7:0];
  assign state_wdata = sweeping ? '0 : drain_state;

  // macros
  logic [255:0] data_low_read [ROWS];
  logic [255:0] data_high_read [ROWS];
  logic [63:0]  check_read [ROWS];
  logic [33:0]  state_read [ROWS];

  cce_sram_256x256 u_data0 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select[0]),
    .write       (data_write),
    .address     (data_address),
    .write_data  (data_wdata[255:0]),
    .read_data   (data_low_read[0])
  );

  cce_sram_256x256 u_data1 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select[0]),
    .write       (data_write),
    .address     (data_address),
    .write_data  (data_wdata[511:256]),
    .read_data   (data_high_read[0])
  );

  cce_sram_256x64 u_check (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select[0]),
    .write       (data_write),
    .address     (data_address),
    .write_data  (check_wdata),
    .read_data   (check_read[0])
  );

  cce_sram_256x34 u_state (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (state_select[0]),
    .write       (state_write),
    .address     (state_address),
    .write_data  (state_wdata),
    .read_data   (state_read[0])
  );

  // upper half of the lines with two banks
  if (ROWS == 2) begin : g_upper
    cce_sram_256x256 u_data2 (
      .clk         (clk),
      .test_enable (test_enable),
      .select      (data_select[1]),
      .write       (data_write),
      .address     (data_address),
      .write_data  (data_wdata[255:0]),
      .read_data   (data_low_read[1])
    );

    cce_sram_256x256 u_data3 (
      .clk         (clk),
      .test_enable (test_enable),
      .select      (data_select[1]),
      .write       (data_write),
      .address     (data_address),
      .write_data  (data_wdata[511:256]),
      .read_data   (data_high_read[1])
    );

    cce_sram_256x64 u_check (
      .clk         (clk),
      .test_enable (test_enable),
      .select      (data_select[1]),
      .write       (data_write),
      .address     (data_address),
      .write_data  (check_wdata),
      .read_data   (check_read[1])
    );

    cce_sram_256x34 u_state (
      .clk         (clk),
      .test_enable (test_enable),
      .select      (state_select[1]),
      .write       (state_write),
      .address     (state_address),
      .write_data  (state_wdata),
      .read_data   (state_read[1])
    );
  end

  // stage M registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_stream <= 1'b0;
      m_host_read <= 1'b0;
      m_host_clean <= 1'b0;
      m_retire <= 1'b0;
      m_lookup <= 1'b0;
    end else begin
      m_valid <= stream_go | host_go | retire_go | lookup_go;
      m_stream <= stream_go;
      m_host_read <= host_go & ~host_write;
      m_host_clean <= host_go & host_clean;
      m_retire <= retire_go;
      m_lookup <= lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    m_hit <= request_hit;
    m_target <= request_target;
    m_index <= request_index;
    m_data_row <= data_row;
    m_retire_version <= retire_version;
  end

  // dirty flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else if (stream_go) begin
      dirty[stream_index] <= 1'b0;
    end else if (host_go & host_write) begin
      dirty[host_index] <= 1'b1;
    end
  end

  // stage M state sources
  logic [33:0] macro_state;
  logic [33:0] buffer_state;
  logic [33:0] source_state;

  always_comb begin
    macro_state = '0;
    buffer_state = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (m_row[r]) begin
        macro_state = macro_state | state_read[r];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (m_target[e]) begin
        buffer_state = buffer_state | entry_state[e];
      end
    end
  end

  assign source_state = m_hit ? buffer_state : macro_state;

  // state update, done on both sources so that only the bypass select follows the compare
  function automatic logic [33:0] updated(
    input logic [33:0] state,
    input logic        stream,
    input logic        host_clean_write,
    input logic        retire,
    input logic [11:0] version,
    input logic [19:0] new_sequence
  );
    logic [33:0] result;
    result = state;
    if (stream) begin
      result[DIRTY_BIT] = 1'b0;
      result[IN_FLIGHT_BIT] = 1'b1;
    end
    if (host_clean_write) begin
      result[VERSION_LSB +: 12] = state[VERSION_LSB +: 12] + 12'd1;
      result[SEQUENCE_LSB +: 20] = new_sequence;
      result[DIRTY_BIT] = 1'b1;
    end
    if (retire && state[VERSION_LSB +: 12] == version) begin
      result[IN_FLIGHT_BIT] = 1'b0;
    end
    return result;
  endfunction

  logic [33:0] macro_updated;
  logic [33:0] buffer_updated;
  logic [33:0] merged_state;

  assign macro_updated = updated(macro_state, m_stream, m_host_clean, m_retire, m_retire_version, next_sequence);
  assign buffer_updated = updated(buffer_state, m_stream, m_host_clean, m_retire, m_retire_version, next_sequence);
  assign merged_state = m_hit ? buffer_updated : macro_updated;

  // write-back buffer entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (m_writes & m_target[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (drain & drain_select[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  logic [ENTRIES-1:0] entry_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_gate
    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (m_writes & m_target[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge entry_clk[e]) begin
      entry_index[e] <= m_index;
      entry_state[e] <= merged_state;
    end
  end

  // one cycle after a write to a clean line is taken
  assign sequence_taken = m_host_clean;
  assign sequence_index = m_host_clean ? m_index : '0;

  // stage C registers
  logic         c_host;
  logic         c_stream;
  logic         c_lookup;
  logic [511:0] c_data;
  logic [63:0]  c_check;
  logic [11:0]  c_version;
  logic [19:0]  c_sequence;
  logic         c_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_host <= 1'b0;
      c_stream <= 1'b0;
      c_lookup <= 1'b0;
    end else begin
      c_host <= m_host_read;
      c_stream <= m_stream;
      c_lookup <= m_lookup;
    end
  end

  // read data of the row read in R
  logic [511:0] row_data;
  logic [63:0]  row_check;

  always_comb begin
    row_data = '0;
    row_check = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (m_data_row[r]) begin
        row_data = row_data | {data_high_read[r], data_low_read[r]};
        row_check = row_check | check_read[r];
      end
    end
  end

  logic c_data_clk;
  logic c_state_clk;

  cce_clock_gate u_c_data_gate (
    .clk         (clk),
    .enable      (m_read),
    .test_enable (test_enable),
    .gated_clk   (c_data_clk)
  );

  always_ff @(posedge c_data_clk) begin
    c_data <= row_data;
    c_check <= row_check;
  end

  cce_clock_gate u_c_state_gate (
    .clk         (clk),
    .enable      (m_stream | m_lookup),
    .test_enable (test_enable),
    .gated_clk   (c_state_clk)
  );

  always_ff @(posedge c_state_clk) begin
    c_version <= source_state[VERSION_LSB +: 12];
    c_sequence <= source_state[SEQUENCE_LSB +: 20];
    c_wait <= source_state[DIRTY_BIT] | source_state[IN_FLIGHT_BIT];
  end

  // sec-ded per word
  logic [511:0] corrected_data;
  logic [7:0]   word_single;
  logic [7:0]   word_double;

  for (genvar w = 0; w < 8; w++) begin : g_word
    cce_secded u_secded (
      .encode_data      (host_wdata[64 * w +: 64]),
      .encode_check     (encoded_check[8 * w +: 8]),
      .decode_data      (c_data[64 * w +: 64]),
      .decode_check     (c_check[8 * w +: 8]),
      .decode_corrected (corrected_data[64 * w +: 64]),
      .decode_single    (word_single[w]),
      .decode_double    (word_double[w])
    );
  end

  // responses
  logic         response_host;
  logic         response_stream;
  logic         response_lookup;
  logic [511:0] response_data;
  logic [7:0]   response_single;
  logic [7:0]   response_double;
  logic [1:0]   response_error;
  logic [11:0]  response_version;
  logic [19:0]  response_sequence;
  logic         response_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_host <= 1'b0;
      response_stream <= 1'b0;
      response_lookup <= 1'b0;
    end else begin
      response_host <= c_host;
      response_stream <= c_stream;
      response_lookup <= c_lookup;
    end
  end

  logic response_data_clk;
  logic response_state_clk;

  cce_clock_gate u_response_data_gate (
    .clk         (clk),
    .enable      (c_host | c_stream),
    .test_enable (test_enable),
    .gated_clk   (response_data_clk)
  );

  always_ff @(posedge response_data_clk) begin
    response_data <= corrected_data;
    response_single <= word_single;
    response_double <= word_double;
  end

  cce_clock_gate u_response_state_gate (
    .clk         (clk),
    .enable      (c_stream | c_lookup),
    .test_enable (test_enable),
    .gated_clk   (response_state_clk)
  );

  always_ff @(posedge response_state_clk) begin
    response_version <= c_version;
    response_sequence <= c_sequence;
    response_wait <= c_wait;
  end

  // the flags of the eight words are joined after the register to keep the check in one cycle
  assign response_error = {|response_double, |response_single};

  // every response is valid three cycles after the cycle in which its request is taken,
  // and is zero otherwise, so that the banks can be ORed
  assign host_rsp_valid = response_host;
  assign host_rsp_rdata = response_host ? response_data : '0;
  assign host_rsp_error = response_host ? response_error : 2'd0;

  assign stream_rsp_valid = response_stream;
  assign stream_rsp_data = response_stream ? response_data : '0;
  assign stream_rsp_error = response_stream ? response_error : 2'd0;
  assign stream_rsp_version = response_stream ? response_version : 12'd0;
  assign stream_rsp_sequence = response_stream ? response_sequence : 20'd0;

  assign lookup_rsp_valid = response_lookup;
  assign lookup_rsp_wait = response_lookup & response_wait;
  assign lookup_rsp_sequence = response_lookup ? response_sequence : 20'd0;

endmodule
