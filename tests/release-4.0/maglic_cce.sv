module maglic_cce #(
  parameter int BANKS = 2,
  parameter int SCAN_CHAINS = 40
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_write,
  input  logic [9:0]             host_req_line,
  input  logic [511:0]           host_req_wdata,
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [511:0]           host_rsp_rdata,
  output logic [1:0]             host_rsp_error,

  input  logic                   desc_in_valid,
  output logic                   desc_in_ready,
  input  logic [47:0]            desc_in_data,
  output logic                   desc_out_valid,
  input  logic                   desc_out_ready,
  output logic [47:0]            desc_out_data,

  input  logic                   link_tx_clk,
  input  logic                   link_tx_rst_n,
  output logic                   link_tx_valid,
  output logic [255:0]           link_tx_data,

  input  logic                   link_rx_clk,
  input  logic                   link_rx_rst_n,
  input  logic                   link_rx_valid,
  input  logic [255:0]           link_rx_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [31:0]            ring_out_data,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int INDEX_BITS = $clog2(1024 / BANKS);

  // clocks
  logic core_clock;
  logic link_tx_clock;
  logic link_rx_clock;
  logic ring_clock;

  cce_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_clock)
  );

  cce_clock_mux u_link_tx_clock_mux (
    .functional_clk (link_tx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (link_tx_clock)
  );

  cce_clock_mux u_link_rx_clock_mux (
    .functional_clk (link_rx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (link_rx_clock)
  );

  cce_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (ring_clock)
  );

  // resets, one register per domain ahead of the distribution
  logic core_reset_n;
  logic link_tx_reset_n;
  logic link_rx_reset_n;
  logic ring_reset_n;

  always_ff @(posedge core_clock) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge link_tx_clock) begin
    link_tx_reset_n <= link_tx_rst_n;
  end

  always_ff @(posedge link_rx_clock) begin
    link_rx_reset_n <= link_rx_rst_n;
  end

  always_ff @(posedge ring_clock) begin
    ring_reset_n <= ring_rst_n;
  end

  // host port
  logic         host_bank_valid;
  logic         host_bank_ready;
  logic         host_bank_write;
  logic [9:0]   host_bank_line;
  logic [511:0] host_bank_wdata;
  logic         host_bank_rsp_valid;
  logic [511:0] host_bank_rsp_rdata;
  logic [1:0]   host_bank_rsp_error;
  logic [3:0]   pending_write_valid;
  logic [39:0]  pending_write_line;
  logic         host_corrected;
  logic         host_uncorrectable;
  logic         sweep_done;

  cce_host_port u_host_port (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .sweep_done          (sweep_done),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_write      (host_req_write),
    .host_req_line       (host_req_line),
    .host_req_wdata      (host_req_wdata),
    .host_rsp_valid      (host_rsp_valid),
    .host_rsp_ready      (host_rsp_ready),
    .host_rsp_rdata      (host_rsp_rdata),
    .host_rsp_error      (host_rsp_error),
    .bank_valid          (host_bank_valid),
    .bank_ready          (host_bank_ready),
    .bank_write          (host_bank_write),
    .bank_line           (host_bank_line),
    .bank_wdata          (host_bank_wdata),
    .bank_rsp_valid      (host_bank_rsp_valid),
    .bank_rsp_rdata      (host_bank_rsp_rdata),
    .bank_rsp_error      (host_bank_rsp_error),
    .pending_write_valid (pending_write_valid),
    .pending_write_line  (pending_write_line),
    .read_corrected      (host_corrected),
    .read_uncorrectable  (host_uncorrectable)
  );

  // banks
  // the banks look up the dirty flag of the write behind the host port's head a cycle ahead
  logic                  log_half;
  logic                  write_wait;
  logic                  write_behind;
  logic [19:0]           next_sequence;
  logic [1:0]            inject_mode;
  logic [2:0]            inject_word;
  logic                  stream_valid;
  logic                  stream_ready;
  logic [9:0]            stream_line;
  logic                  stream_rsp_valid;
  logic [511:0]          stream_rsp_data;
  logic [1:0]            stream_rsp_error;
  logic [11:0]           stream_rsp_version;
  logic [19:0]           stream_rsp_sequence;
  logic                  retire_valid;
  logic                  retire_ready;
  logic [9:0]            retire_line;
  logic [11:0]           retire_version;
  logic                  lookup_valid;
  logic                  lookup_aged;
  logic                  lookup_first;
  logic                  lookup_ready;
  logic [9:0]            lookup_line;
  logic                  lookup_rsp_valid;
  logic                  lookup_rsp_wait;
  logic [19:0]           lookup_rsp_sequence;

  logic [BANKS-1:0]      bank_sweep_done;
  logic [BANKS-1:0]      bank_host_ready;
  logic [BANKS-1:0]      bank_inject_taken;
  logic [BANKS-1:0]      bank_host_rsp_valid;
  logic [511:0]          bank_host_rsp_rdata [BANKS];
  logic [1:0]            bank_host_rsp_error [BANKS];
  logic [BANKS-1:0]      bank_sequence_taken;
  logic [INDEX_BITS-1:0] bank_sequence_index [BANKS];
  logic [BANKS-1:0]      bank_stream_ready;
  logic [BANKS-1:0]      bank_stream_rsp_valid;
  logic [511:0]          bank_stream_rsp_data [BANKS];
  logic [1:0]            bank_stream_rsp_error [BANKS];
  logic [11:0]           bank_stream_rsp_version [BANKS];
  logic [19:0]           bank_stream_rsp_sequence [BANKS];
  logic [BANKS-1:0]      bank_retire_ready;
  logic [BANKS-1:0]      bank_lookup_ready;
  logic [BANKS-1:0]      bank_lookup_rsp_valid;
  logic [BANKS-1:0]      bank_lookup_rsp_wait;
  logic [19:0]           bank_lookup_rsp_sequence [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cce_bank #(
      .BANKS (BANKS),
      .BANK  (b)
    ) u_bank (
      .clk                 (core_clock),
      .rst_n               (core_reset_n),
      .test_enable         (scan_en),
      .sweep_done          (bank_sweep_done[b]),
      .host_valid          (host_bank_valid && host_bank_line[BANK_BITS-1:0] == b),
      .host_ready          (bank_host_ready[b]),
      .host_write          (host_bank_write),
      .host_index          (host_bank_line[9:BANK_BITS]),
      .host_wdata          (host_bank_wdata),
      .host_advance        (host_bank_valid && host_bank_ready),
      .host_behind         (write_behind),
      .host_next_index     (pending_write_line[19:10+BANK_BITS]),
      .inject_mode         (inject_mode),
      .inject_word         (inject_word),
      .inject_taken        (bank_inject_taken[b]),
      .host_rsp_valid      (bank_host_rsp_valid[b]),
      .host_rsp_rdata      (bank_host_rsp_rdata[b]),
      .host_rsp_error      (bank_host_rsp_error[b]),
      .next_sequence       (next_sequence),
      .sequence_taken      (bank_sequence_taken[b]),
      .sequence_index      (bank_sequence_index[b]),
      .stream_valid        (stream_valid && stream_line[BANK_BITS-1:0] == b),
      .stream_ready        (bank_stream_ready[b]),
      .stream_index        (stream_line[9:BANK_BITS]),
      .stream_rsp_valid    (bank_stream_rsp_valid[b]),
      .stream_rsp_data     (bank_stream_rsp_data[b]),
      .stream_rsp_error    (bank_stream_rsp_error[b]),
      .stream_rsp_version  (bank_stream_rsp_version[b]),
      .stream_rsp_sequence (bank_stream_rsp_sequence[b]),
      .retire_valid        (retire_valid && retire_line[BANK_BITS-1:0] == b),
      .retire_first        (log_half && !write_wait),
      .retire_ready        (bank_retire_ready[b]),
      .retire_index        (retire_line[9:BANK_BITS]),
      .retire_version      (retire_version),
      .lookup_valid        (lookup_valid && lookup_line[BANK_BITS-1:0] == b),
      .lookup_aged         (lookup_aged && lookup_line[BANK_BITS-1:0] == b),
      .lookup_first        (lookup_first && lookup_line[BANK_BITS-1:0] == b),
      .lookup_ready        (bank_lookup_ready[b]),
      .lookup_index        (lookup_line[9:BANK_BITS]),
      .lookup_rsp_valid    (bank_lookup_rsp_valid[b]),
      .lookup_rsp_wait     (bank_lookup_rsp_wait[b]),
      .lookup_rsp_sequence (bank_lookup_rsp_sequence[b])
    );
  end

  // bank readies from the addressed bank
  assign sweep_done = &bank_sweep_done;
  assign host_bank_ready = bank_host_ready[host_bank_line[BANK_BITS-1:0]];
  assign stream_ready = bank_stream_ready[stream_line[BANK_BITS-1:0]];
  assign retire_ready = bank_retire_ready[retire_line[BANK_BITS-1:0]];
  assign lookup_ready = bank_lookup_ready[lookup_line[BANK_BITS-1:0]];

  // bank responses, zero from every bank that does not answer
  logic       inject_taken;
  logic       push_valid;
  logic [9:0] push_line;

  always_comb begin
    host_bank_rsp_rdata = '0;
    host_bank_rsp_error = '0;
    stream_rsp_data = '0;
    stream_rsp_error = '0;
    stream_rsp_version = '0;
    stream_rsp_sequence = '0;
    lookup_rsp_sequence = '0;
    push_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      host_bank_rsp_rdata = host_bank_rsp_rdata | bank_host_rsp_rdata[b];
      host_bank_rsp_error = host_bank_rsp_error | bank_host_rsp_error[b];
      stream_rsp_data = stream_rsp_data | bank_stream_rsp_data[b];
      stream_rsp_error = stream_rsp_error | bank_stream_rsp_error[b];
      stream_rsp_version = stream_rsp_version | bank_stream_rsp_version[b];
      stream_rsp_sequence = stream_rsp_sequence | bank_stream_rsp_sequence[b];
      lookup_rsp_sequence = lookup_rsp_sequence | bank_lookup_rsp_sequence[b];
      if (bank_sequence_taken[b]) begin
        push_line = push_line | 10'(bank_sequence_index[b] * BANKS + b);
      end
    end
  end

  assign host_bank_rsp_valid = |bank_host_rsp_valid;
  assign stream_rsp_valid = |bank_stream_rsp_valid;
  assign lookup_rsp_valid = |bank_lookup_rsp_valid;
  assign lookup_rsp_wait = |bank_lookup_rsp_wait;
  assign inject_taken = |bank_inject_taken;
  assign push_valid = |bank_sequence_taken;

  // dirty queue
  logic       pop_valid;
  logic       pop_ready;
  logic [9:0] pop_line;
  logic       queue_empty;

  cce_dirty_queue u_dirty_queue (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .next_sequence (next_sequence),
    .push_valid    (push_valid),
    .push_line     (push_line),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .pop_line      (pop_line),
    .empty         (queue_empty)
  );

  // streamer
  logic         stream_enable;
  logic         simplex;
  logic [7:0]   epoch;
  logic         entry_freed;
  logic         log_full;
  logic         stream_stopped;

  // a frame closes early when no record can start, so a queued line never waits on a paused or full stream
  assign stream_stopped = queue_empty || !stream_enable || log_full;

  logic         log_write;
  logic [7:0]   log_address;
  logic [639:0] log_data;
  logic         streamer_busy;
  logic         stream_corrected;
  logic         stream_uncorrectable;
  logic         ue_valid;
  logic [9:0]   ue_line;

  cce_streamer u_streamer (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .stream_enable       (stream_enable),
    .epoch               (epoch),
    .pop_valid           (pop_valid),
    .pop_ready           (pop_ready),
    .pop_line            (pop_line),
    .stream_valid        (stream_valid),
    .stream_ready        (stream_ready),
    .stream_line         (stream_line),
    .stream_rsp_valid    (stream_rsp_valid),
    .stream_rsp_data     (stream_rsp_data),
    .stream_rsp_error    (stream_rsp_error),
    .stream_rsp_version  (stream_rsp_version),
    .stream_rsp_sequence (stream_rsp_sequence),
    .entry_freed         (entry_freed),
    .log_full            (log_full),
    .log_half            (log_half),
    .log_write           (log_write),
    .log_address         (log_address),
    .log_data            (log_data),
    .busy                (streamer_busy),
    .corrected           (stream_corrected),
    .uncorrectable       (stream_uncorrectable),
    .ue_valid            (ue_valid),
    .ue_line             (ue_line)
  );

  // replication log
  logic         walk_valid;
  logic         walk_ready;
  logic [7:0]   walk_address;
  logic         send_valid;
  logic         send_ready;
  logic [7:0]   send_address;
  logic         send_data_valid;
  logic [639:0] log_read_data;

  cce_log u_log (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .write_valid     (log_write),
    .write_address   (log_address),
    .write_data      (log_data),
    .walk_valid      (walk_valid),
    .walk_ready      (walk_ready),
    .walk_address    (walk_address),
    .send_valid      (send_valid),
    .send_ready      (send_ready),
    .send_address    (send_address),
    .send_data_valid (send_data_valid),
    .read_data       (log_read_data)
  );

  // acknowledgments
  logic        rx_flit_valid;
  logic [95:0] rx_flit_data;
  logic        rx_reset_done;
  logic        ack_valid;
  logic        ack_nak;
  logic [19:0] ack_sequence;
  logic        ack_drop;
  logic [19:0] acked_sequence;
  logic [19:0] last_sent_sequence;
  logic        start_acked;
  logic        restart;
  logic        restart_resume;
  logic        resume;
  logic [19:0] start_sequence;

  cce_link_rx u_link_rx (
    .rx_clk        (link_rx_clock),
    .rx_rst_n      (link_rx_reset_n),
    .test_enable   (scan_en),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .flit_valid    (rx_flit_valid),
    .flit_data     (rx_flit_data),
    .rx_reset_done (rx_reset_done)
  );

  cce_ack_parser u_ack_parser (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .flit_valid         (rx_flit_valid),
    .flit_data          (rx_flit_data),
    .epoch              (epoch),
    .acked_sequence     (acked_sequence),
    .last_sent_sequence (last_sent_sequence),
    .start_sequence     (start_sequence),
    .ack_valid          (ack_valid),
    .ack_nak            (ack_nak),
    .ack_sequence       (ack_sequence),
    .drop               (ack_drop),
    .start_acked        (start_acked),
    .restart            (restart),
    .restart_resume     (restart_resume)
  );

  // commit and replay
  logic resend_active;
  logic timeout;
  logic rewind;
  logic send_available;
  logic tx_flushing;
  logic tx_flush_done;

  cce_commit u_commit (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .epoch              (epoch),
    .ack_valid          (ack_valid),
    .ack_nak            (ack_nak),
    .ack_sequence       (ack_sequence),
    .restart            (restart),
    .restart_resume     (restart_resume),
    .tx_flush_done      (tx_flush_done),
    .rx_reset_done      (rx_reset_done),
    .resume             (resume),
    .start_sequence     (start_sequence),
    .acked_sequence     (acked_sequence),
    .last_sent_sequence (last_sent_sequence),
    .resend_active      (resend_active),
    .timeout            (timeout),
    .rewind             (rewind),
    .record_written     (log_write),
    .send_address       (send_address),
    .send_available     (send_available),
    .send_taken         (send_valid && send_ready),
    .walk_valid         (walk_valid),
    .walk_ready         (walk_ready),
    .walk_address       (walk_address),
    .walk_line          (log_read_data[541:532]),
    .walk_version       (log_read_data[553:542]),
    .entry_freed        (entry_freed),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_line        (retire_line),
    .retire_version     (retire_version)
  );

  // flits toward the mirror
  logic         flit_valid;
  logic         flit_ready;
  logic [255:0] flit_data;
  logic         flit_last;
  logic [1:0]   flit_frame;
  logic         flit_abort;

  cce_flit_packer u_flit_packer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .rewind          (rewind),
    .flushing        (tx_flushing),
    .epoch           (epoch),
    .start_acked     (start_acked),
    .resume          (resume),
    .start_sequence  (start_sequence),
    .send_available  (send_available),
    .send_valid      (send_valid),
    .send_data_valid (send_data_valid),
    .read_data       (log_read_data),
    .streamer_busy   (streamer_busy),
    .queue_empty     (stream_stopped),
    .flit_valid      (flit_valid),
    .flit_ready      (flit_ready),
    .flit_data       (flit_data),
    .flit_last       (flit_last),
    .flit_frame      (flit_frame),
    .flit_abort      (flit_abort)
  );

  cce_link_tx u_link_tx (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .test_enable (scan_en),
    .flit_valid  (flit_valid),
    .flit_ready  (flit_ready),
    .flit_data   (flit_data),
    .flit_last   (flit_last),
    .flit_frame  (flit_frame),
    .flit_abort  (flit_abort),
    .flushing    (tx_flushing),
    .flush_done  (tx_flush_done),
    .tx_clk      (link_tx_clock),
    .tx_rst_n    (link_tx_reset_n),
    .tx_valid    (link_tx_valid),
    .tx_data     (link_tx_data)
  );

  // descriptors
  cce_release_gate u_release_gate (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .sweep_done          (sweep_done),
    .desc_in_valid       (desc_in_valid),
    .desc_in_ready       (desc_in_ready),
    .desc_in_data        (desc_in_data),
    .desc_out_valid      (desc_out_valid),
    .desc_out_ready      (desc_out_ready),
    .desc_out_data       (desc_out_data),
    .pending_write_valid (pending_write_valid),
    .pending_write_line  (pending_write_line),
    .host_advance        (host_bank_valid && host_bank_ready),
    .write_wait          (write_wait),
    .write_behind        (write_behind),
    .lookup_valid        (lookup_valid),
    .lookup_aged         (lookup_aged),
    .lookup_first        (lookup_first),
    .lookup_ready        (lookup_ready),
    .lookup_line         (lookup_line),
    .lookup_rsp_valid    (lookup_rsp_valid),
    .lookup_rsp_wait     (lookup_rsp_wait),
    .lookup_rsp_sequence (lookup_rsp_sequence),
    .acked_sequence      (acked_sequence),
    .simplex             (simplex)
  );

  // register ring
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  cce_ring u_ring (
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_reset_n),
    .test_enable       (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  cce_regs u_regs (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .access_error         (access_error),
    .stream_enable        (stream_enable),
    .simplex              (simplex),
    .inject_mode          (inject_mode),
    .inject_word          (inject_word),
    .inject_taken         (inject_taken),
    .sweep_done           (sweep_done),
    .start_acked          (start_acked),
    .log_full             (log_full),
    .resend_active        (resend_active),
    .host_corrected       (host_corrected),
    .host_uncorrectable   (host_uncorrectable),
    .stream_corrected     (stream_corrected),
    .stream_uncorrectable (stream_uncorrectable),
    .ue_valid             (ue_valid),
    .ue_line              (ue_line),
    .ack_drop             (ack_drop),
    .nak_taken            ((ack_valid && ack_nak) || restart_resume),
    .timeout              (timeout),
    .record_built         (log_write),
    .acked_sequence       (acked_sequence),
    .next_sequence        (next_sequence),
    .epoch                (epoch)
  );

  // scan chains are stitched in the layout
  logic [SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
