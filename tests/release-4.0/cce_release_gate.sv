module cce_release_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sweep_done,

  input  logic        desc_in_valid,
  output logic        desc_in_ready,
  input  logic [47:0] desc_in_data,
  output logic        desc_out_valid,
  input  logic        desc_out_ready,
  output logic [47:0] desc_out_data,

  input  logic [3:0]  pending_write_valid,
  input  logic [39:0] pending_write_line,
  input  logic        host_advance,
  output logic        write_wait,
  output logic        write_behind,

  output logic        lookup_valid,
  output logic        lookup_aged,
  output logic        lookup_first,
  input  logic        lookup_ready,
  output logic [9:0]  lookup_line,
  input  logic        lookup_rsp_valid,
  input  logic        lookup_rsp_wait,
  input  logic [19:0] lookup_rsp_sequence,

  input  logic [19:0] acked_sequence,
  input  logic        simplex
);

  localparam int ARRIVALS = 2;
  localparam int LOOKUPS = 4;
  localparam int HEADS = 3;
  localparam int OUTPUTS = 2;
  localparam int SLOTS = 256;
  localparam int REQUESTS = 4;
  localparam int AGED_AGE = 16;
  localparam int FIRST_AGE = 28;
  localparam int PAUSE = 255;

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
  logic [ARRIVALS-1:0] arrival_new;
  logic [5:0]          arrival_age [ARRIVALS];
  logic [REQUESTS-1:0] write_hold [ARRIVALS];

  // lookups in flight, answered in order
  logic [LOOKUPS-1:0][47:0] lookup_data;
  logic [2:0]               lookup_count;
  logic                     lookup_push;
  logic                     lookup_pop;

  // every descriptor held, from arrival to release
  logic [8:0] reserved;
  logic [8:0] reserved_next;
  logic [7:0] pause;
  logic [7:0] pause_next;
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
  logic [47:0]        output_data [OUTPUTS];
  logic [OUTPUTS-1:0] output_valid;
  logic               output_fill;
  logic               output_read;
  logic               output_push;
  logic               output_pop;
  logic               output_popped;

  // arrivals
  assign arrival_push = desc_in_valid & desc_in_ready;
  assign arrival_count_next = arrival_count + {1'b0, arrival_push} - {1'b0, arrival_pop};

  // desc_in_valid arrives late from its port, so the sums are formed ahead of it. a release is counted one cycle
  // after it leaves, so that desc_out_ready ends at one flip-flop here.
  logic [8:0] reserved_more;
  logic [8:0] reserved_less;

  assign reserved_more = reserved + 9'd1;
  assign reserved_less = reserved - 9'd1;

  always_comb begin
    if (arrival_push & ~output_popped) begin
      reserved_next = reserved_more;
    end else if (output_popped & ~arrival_push) begin
      reserved_next = reserved_less;
    end else begin
      reserved_next = reserved;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= 2'd0;
      arrival_present <= 1'b0;
      arrival_new <= '0;
      reserved <= 9'd0;
      pause <= 8'd0;
      output_popped <= 1'b0;
      desc_in_ready <= 1'b0;
    end else begin
      arrival_count <= arrival_count_next;
      arrival_present <= arrival_count_next != 2'd0;
      for (int i = 0; i < ARRIVALS; i++) begin
        arrival_new[i] <= arrival_push && i == int'(arrival_count) - int'(arrival_pop);
      end
      reserved <= reserved_next;
      pause <= pause_next;
      output_popped <= output_pop;
      desc_in_ready <= sweep_done & (arrival_count_next < 2'(ARRIVALS)) & (reserved_next < 9'(SLOTS))
                     & (pause_next == 8'd0);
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

  // host writes that each arrival covers
  // in the cycle after its arrival, a descriptor is compared with the host port's queue, which then holds exactly
  // the writes accepted before it and not yet taken by a bank. the matching entries are followed down the queue
  // as the banks take them, so writes accepted later never hold the lookup back.
  function automatic logic [REQUESTS-1:0] queued_writes(input logic [9:0] line, input logic [REQUESTS-1:0] valid,
                                                         input logic [10*REQUESTS-1:0] lines);
    logic [REQUESTS-1:0] found;
    for (int k = 0; k < REQUESTS; k++) begin
      found[k] = valid[k] && lines[10 * k +: 10] == line;
    end
    return found;
  endfunction

  logic [REQUESTS-1:0] hold_now [ARRIVALS];
  logic [REQUESTS-1:0] hold_kept [ARRIVALS];
  logic [REQUESTS-1:0] hold_next [ARRIVALS];
  logic [5:0]          age_kept [ARRIVALS];
  logic [5:0]          age_next [ARRIVALS];

  for (genvar i = 0; i < ARRIVALS; i++) begin : g_hold
    assign hold_now[i] = arrival_new[i] ? queued_writes(arrival_data[i][9:0], pending_write_valid, pending_write_line)
                                        : write_hold[i];
    assign hold_kept[i] = host_advance ? (hold_now[i] >> 1) : hold_now[i];
    assign age_kept[i] = (arrival_age[i] == 6'(FIRST_AGE)) ? arrival_age[i] : arrival_age[i] + 6'd1;
  end

  // an arrival moves down a place when the lookup ahead of it is taken
  always_comb begin
    for (int i = 0; i < ARRIVALS; i++) begin
      if (arrival_pop && i < ARRIVALS - 1) begin
        hold_next[i] = hold_kept[i + 1];
        age_next[i] = age_kept[i + 1];
      end else begin
        hold_next[i] = hold_kept[i];
        age_next[i] = age_kept[i];
      end
      if (arrival_push && i == int'(arrival_count) - int'(arrival_pop)) begin
        hold_next[i] = '0;
        age_next[i] = 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ARRIVALS; i++) begin
      write_hold[i] <= hold_next[i];
      arrival_age[i] <= age_next[i];
    end
  end

  // writes accepted after a waiting arrival
  // a clean write to the line of an arrival whose lookup is not yet taken would give the line a sequence that the
  // descriptor does not cover, so the head of the host queue waits at its bank while it is not among the arrival's
  // covered writes. an arrival in its compare cycle covers every queued write to its line, and a new arrival is in
  // that cycle, so the line compares are registered for the next head and the arrivals as they stand after this
  // cycle's pops.
  logic [9:0]          head_line;
  logic [9:0]          second_line;
  logic [ARRIVALS-1:0] head_same;
  logic [ARRIVALS-1:0] second_same;
  logic [ARRIVALS-1:0] behind_same;
  logic [ARRIVALS-1:0] behind_arrival;

  assign head_line = pending_write_line[9:0];
  assign second_line = pending_write_line[19:10];

  for (genvar i = 0; i < ARRIVALS; i++) begin : g_same
    assign head_same[i] = arrival_data[i][9:0] == head_line;
    assign second_same[i] = arrival_data[i][9:0] == second_line;
  end

  always_ff @(posedge clk) begin
    if (arrival_pop) begin
      behind_same[0] <= host_advance ? second_same[1] : head_same[1];
    end else begin
      behind_same[0] <= host_advance ? second_same[0] : head_same[0];
    end
    behind_same[1] <= host_advance ? second_same[1] : head_same[1];
  end

  for (genvar i = 0; i < ARRIVALS; i++) begin : g_behind
    assign behind_arrival[i] = (arrival_count > 2'(i)) & ~arrival_new[i] & ~write_hold[i][0] & behind_same[i];
  end

  assign write_behind = pending_write_valid[0] & (|behind_arrival);

  // intake pause
  // a lookup taken ahead of clean writes costs its bank a state slot, and a bank that clean writes keep busy has
  // none to spare, so no descriptor is taken for PAUSE cycles after such a lookup. descriptors then wait at the
  // port instead of slowing the records of that bank.
  assign pause_next = (lookup_first & arrival_pop) ? 8'(PAUSE) : ((pause == 8'd0) ? pause : pause - 8'd1);

  // lookup
  // an arrival waits one cycle for its compare. a lookup stays valid until it is taken, because its hold only
  // clears and nothing else can be taken ahead of it.
  logic lookup_valid_next;

  assign lookup_valid = arrival_present & ~arrival_new[0] & (write_hold[0] == '0) & (lookup_count < 3'(LOOKUPS));
  assign lookup_line = arrival_data[0][9:0];
  assign arrival_pop = lookup_valid & lookup_ready;
  assign lookup_push = arrival_pop;
  assign lookup_pop = lookup_rsp_valid;

  // a lookup goes ahead of retires at its bank once its descriptor has waited AGED_AGE cycles, and also ahead of
  // clean writes and urgent retires once it has waited FIRST_AGE cycles. while a descriptor waits for a covered
  // write, retires lose their lead over host writes. write_wait is taken from the holds before this cycle's
  // shifts, because the bank grants come late, and so stays set one cycle after the last covered write leaves.
  assign lookup_valid_next = (arrival_count_next != 2'd0) & ~(arrival_push & (arrival_count == {1'b0, arrival_pop}))
                           & (hold_next[0] == '0)
                           & ({1'b0, lookup_count} + {3'd0, lookup_push} - {3'd0, lookup_pop} < 4'(LOOKUPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_aged <= 1'b0;
      lookup_first <= 1'b0;
      write_wait <= 1'b0;
    end else begin
      lookup_aged <= lookup_valid_next & (age_next[0] >= 6'(AGED_AGE));
      lookup_first <= lookup_valid_next & (age_next[0] == 6'(FIRST_AGE));
      write_wait <= ((arrival_count != 2'd0) & (hold_now[0] != '0)) | ((arrival_count == 2'd2) & (hold_now[1] != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= 3'd0;
    end else begin
      lookup_count <= lookup_count + {2'd0, lookup_push} - {2'd0, lookup_pop};
    end
  end

  // the first free entry takes the head arrival in every cycle, which is harmless without a push, so that the
  // late lookup grant stays out of the gates' enables
  logic [LOOKUPS-1:0] lookup_free;
  logic [LOOKUPS-1:0] lookup_clk;

  for (genvar i = 0; i < LOOKUPS; i++) begin : g_lookup_gate
    assign lookup_free[i] = i == int'(lookup_count) - int'(lookup_pop);

    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_free[i] | (lookup_pop & (i < LOOKUPS - 1))),
      .test_enable (test_enable),
      .gated_clk   (lookup_clk[i])
    );
  end

  for (genvar i = 0; i < LOOKUPS; i++) begin : g_lookup_entry
    if (i < LOOKUPS - 1) begin : g_shift
      always_ff @(posedge lookup_clk[i]) begin
        lookup_data[i] <= lookup_free[i] ? arrival_data[0] : lookup_data[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge lookup_clk[i]) begin
        lookup_data[i] <= arrival_data[0];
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
    .test_enable   (test_enable),
    .write         (write & ~write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read          ((read | scan) & ~read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (read_data_low)
  );

  cce_sram_128x64 u_queue1 (
    .clk           (clk),
    .test_enable   (test_enable),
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
  // in simplex release (release 3.1) the head's wait flag is ignored, so a waiting head leaves as a clean one
  assign head_push = read_pending;
  assign head_release = head_present & (~(head_wait[0] & ~simplex) | reached(acked_sequence[14:0], head_tag[0]));
  assign head_pop = head_release & ~output_valid[output_fill];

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
  // two output registers are filled and read in turn, so that desc_out_ready moves only the read select and the
  // valid flags, and a head entry leaves only into a register that is already free
  assign output_push = head_pop;
  assign output_pop = desc_out_valid & desc_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
      output_fill <= 1'b0;
      output_read <= 1'b0;
    end else begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if (output_push && output_fill == k[0]) begin
          output_valid[k] <= 1'b1;
        end else if (output_pop && output_read == k[0]) begin
          output_valid[k] <= 1'b0;
        end
      end
      if (output_push) begin
        output_fill <= ~output_fill;
      end
      if (output_pop) begin
        output_read <= ~output_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      if (output_push && output_fill == k[0]) begin
        output_data[k] <= head_data[0];
      end
    end
  end

  assign desc_out_valid = output_valid[output_read];
  assign desc_out_data = output_read ? output_data[1] : output_data[0];

endmodule
