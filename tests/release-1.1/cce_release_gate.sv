module cce_release_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,

  input  logic        desc_in_valid,
  output logic        desc_in_ready,
  input  logic [47:0] desc_in_data,
  output logic        desc_out_valid,
  input  logic        desc_out_ready,
  output logic [47:0] desc_out_data,

  input  logic [3:0]  pending_write_valid,
  input  logic [39:0] pending_write_line,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [9:0]  lookup_line,
  input  logic        lookup_rsp_valid,
  input  logic        lookup_rsp_wait,
  input  logic [19:0] lookup_rsp_sequence,

  input  logic [19:0] acked_sequence
);

  localparam int ARRIVALS = 2;
  localparam int LOOKUPS = 4;
  localparam int HEADS = 3;
  localparam int OUTPUTS = 2;
  localparam int SLOTS = 256;

  // a tag is reached once the acknowledged sequence is at or past it, within half the range
  function automatic logic reached(input logic [14:0] acked, input logic [14:0] tag);
    return 15'(acked - tag) < 15'h4000;
  endfunction

  // arrivals waiting for their lookup
  logic                arrival_present;
  logic [47:0]         arrival_data [ARRIVALS];
  logic [1:0]          arrival_count;
  logic [1:0]          arrival_count_next;
  logic                arrival_push;
  logic                arrival_pop;

  // lookups in flight, answered in order
  logic [47:0] lookup_data [LOOKUPS];
  logic [2:0]  lookup_count;
  logic        lookup_push;
  logic        lookup_pop;

  // every descriptor held, from arrival to release
  logic [8:0] reserved;
  logic [8:0] reserved_next;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic [SLOTS-1:0] wait_flag;

  // head entries read ahead of time
  logic             head_present;
  logic [47:0]      head_data [HEADS];
  logic [14:0]      head_tag [HEADS];
  logic [HEADS-1:0] head_wait;
  logic [1:0]       head_count;
  logic [1:0]       head_count_next;
  logic             head_push;
  logic             head_pop;
  logic             head_release;

  // released descriptors
  logic               output_present;
  logic [47:0]        output_data [OUTPUTS];
  logic [1:0]         output_count;
  logic [1:0]         output_count_next;
  logic               output_push;
  logic               output_pop;

  // arrivals
  assign arrival_push = desc_in_valid & desc_in_ready;
  assign arrival_count_next = arrival_count + {1'b0, arrival_push} - {1'b0, arrival_pop};
  // both handshakes arrive late from the ports, so the sums are formed ahead of them
  logic [8:0] reserved_more;
  logic [8:0] reserved_less;

  assign reserved_more = reserved + 9'd1;
  assign reserved_less = reserved - 9'd1;

  always_comb begin
    if (arrival_push & ~output_pop) begin
      reserved_next = reserved_more;
    end else if (output_pop & ~arrival_push) begin
      reserved_next = reserved_less;
    end else begin
      reserved_next = reserved;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= 2'd0;
      arrival_present <= 1'b0;
      reserved <= 9'd0;
      desc_in_ready <= 1'b0;
    end else begin
      arrival_count <= arrival_count_next;
      arrival_present <= arrival_count_next != 2'd0;
      reserved <= reserved_next;
      desc_in_ready <= sweep_done & (arrival_count_next < 2'(ARRIVALS)) & (reserved_next < 9'(SLOTS));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ARRIVALS; i++) begin
      if (arrival_push && i == int'(arrival_count) - int'(arrival_pop)) begin
        arrival_data[i] <= desc_in_data;
      end else if (arrival_pop && i < ARRIVALS - 1) begin
        arrival_data[i] <= arrival_data[i + 1];
      end
    end
  end

  // lookup, held back while an earlier host write to the line is still in the host port
  // both arrivals are compared a cycle ahead, which sees every such write, because the writes that a
  // descriptor covers can only leave the host port after it arrives. an arrival that went straight to the
  // head waits one cycle for its compare.
  function automatic logic in_host_port(input logic [9:0] line, input logic [3:0] valid, input logic [39:0] lines);
    logic found;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (valid[k] && lines[10 * k +: 10] == line) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic conflict;
  logic head_conflict;
  logic next_conflict;
  logic arrival_advanced;
  logic arrival_fresh;
  logic lookup_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_advanced <= 1'b0;
      arrival_fresh <= 1'b0;
    end else begin
      arrival_advanced <= arrival_pop;
      arrival_fresh <= arrival_push & (arrival_count == {1'b0, arrival_pop});
    end
  end

  always_ff @(posedge clk) begin
    head_conflict <= in_host_port(arrival_data[0][9:0], pending_write_valid, pending_write_line);
    next_conflict <= in_host_port(arrival_data[1][9:0], pending_write_valid, pending_write_line);
  end

  assign conflict = arrival_fresh | (arrival_advanced ? next_conflict : head_conflict);

  // once offered, a lookup stays valid until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held <= 1'b0;
    end else begin
      lookup_held <= lookup_valid & ~lookup_ready;
    end
  end

  assign lookup_valid = arrival_present & (lookup_held | ~conflict) & (lookup_count < 3'(LOOKUPS));
  assign lookup_line = arrival_data[0][9:0];
  assign arrival_pop = lookup_valid & lookup_ready;
  assign lookup_push = arrival_pop;
  assign lookup_pop = lookup_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= 3'd0;
    end else begin
      lookup_count <= lookup_count + {2'd0, lookup_push} - {2'd0, lookup_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKUPS; i++) begin
      if (lookup_push && i == int'(lookup_count) - int'(lookup_pop)) begin
        lookup_data[i] <= arrival_data[0];
      end else if (lookup_pop && i < LOOKUPS - 1) begin
        lookup_data[i] <= lookup_data[i + 1];
      end
    end
  end

  // queue macros, entry is {wait, sequence[14:0], descriptor}
  logic        write;
  logic [63:0] write_data;
  logic        read;
  logic        scan;
  logic [7:0]  read_address;
  logic [7:0]  scan_pointer;
  logic        read_pending;
  logic        scan_pending;
  logic        scan_stale;
  logic [7:0]  pending_address;
  logic        scan_check;
  logic        scan_check_stale;
  logic [7:0]  scan_slot;
  logic [14:0] scan_tag;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic [63:0] read_data;

  assign write = lookup_rsp_valid;
  assign write_data = {lookup_rsp_wait, lookup_rsp_sequence[14:0], lookup_data[0]};
  assign read = (stored != 9'd0) & ({1'b0, head_count} + {1'b0, read_pending} < 3'(HEADS));
  assign scan = ~read;
  assign read_address = read ? read_pointer : scan_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      scan_pointer <= 8'd0;
      read_pending <= 1'b0;
      scan_pending <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (scan) begin
        scan_pointer <= scan_pointer + 8'd1;
      end
      stored <= stored + {8'd0, write} - {8'd0, read};
      read_pending <= read;
      scan_pending <= scan;
    end
  end

  // a slot written while its scan result is on the way gets a new tag, so that result is dropped
  always_ff @(posedge clk) begin
    pending_address <= read_address;
    scan_stale <= write & (write_pointer == read_address);
    scan_slot <= pending_address;
    scan_tag <= read_data[62:48];
    scan_check_stale <= scan_stale | (write & (write_pointer == pending_address));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_check <= 1'b0;
    end else begin
      scan_check <= scan_pending;
    end
  end

  cce_sram_128x64 u_queue0 (
    .clk           (clk),
    .write         (write & ~write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read          ((read | scan) & ~read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (read_data_low)
  );

  cce_sram_128x64 u_queue1 (
    .clk           (clk),
    .write         (write & write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read          ((read | scan) & read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (read_data_high)
  );

  assign read_data = pending_address[7] ? read_data_high : read_data_low;

  // wait flags, cleared by the scan once the acknowledged sequence passes the tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_flag <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write && int'(write_pointer) == s) begin
          wait_flag[s] <= lookup_rsp_wait;
        end else if (scan_check && !scan_check_stale && int'(scan_slot) == s && reached(acked_sequence[14:0], scan_tag)) begin
          wait_flag[s] <= 1'b0;
        end
      end
    end
  end

  // head entries
  assign head_push = read_pending;
  assign head_release = head_present & (~head_wait[0] | reached(acked_sequence[14:0], head_tag[0]));
  assign head_pop = head_release & (output_count < 2'(OUTPUTS));

  assign head_count_next = head_count + {1'b0, head_push} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= 2'd0;
      head_present <= 1'b0;
    end else begin
      head_count <= head_count_next;
      head_present <= head_count_next != 2'd0;
    end
  end

  // every head entry is compared in every cycle, so that its tag never ages out
  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADS; i++) begin
      if (head_push && i == int'(head_count) - int'(head_pop)) begin
        head_data[i] <= read_data[47:0];
        head_tag[i] <= read_data[62:48];
        head_wait[i] <= read_data[63] & wait_flag[pending_address];
      end else if (head_pop && i < HEADS - 1) begin
        head_data[i] <= head_data[i + 1];
        head_tag[i] <= head_tag[i + 1];
        head_wait[i] <= head_wait[i + 1] & ~reached(acked_sequence[14:0], head_tag[i + 1]);
      end else begin
        head_wait[i] <= head_wait[i] & ~reached(acked_sequence[14:0], head_tag[i]);
      end
    end
  end

  // released descriptors
  assign output_push = head_pop;
  assign output_pop = desc_out_valid & desc_out_ready;

  assign output_count_next = output_count + {1'b0, output_push} - {1'b0, output_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 2'd0;
      output_present <= 1'b0;
    end else begin
      output_count <= output_count_next;
      output_present <= output_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_push && i == int'(output_count) - int'(output_pop)) begin
        output_data[i] <= head_data[0];
      end else if (output_pop && i < OUTPUTS - 1) begin
        output_data[i] <= output_data[i + 1];
      end
    end
  end

  assign desc_out_valid = output_present;
  assign desc_out_data = output_data[0];

endmodule
