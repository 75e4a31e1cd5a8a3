module cce_ack_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        flit_valid,
  input  logic [95:0] flit_data,

  input  logic [7:0]  epoch,
  input  logic [19:0] acked_sequence,
  input  logic [19:0] last_sent_sequence,
  input  logic [19:0] start_sequence,

  output logic        ack_valid,
  output logic        ack_nak,
  output logic [19:0] ack_sequence,
  output logic        drop,

  output logic        start_acked,
  output logic        restart,
  output logic        restart_resume
);

  localparam logic [3:0] KIND_ACK = 4'd1;
  localparam logic [3:0] KIND_NAK = 4'd2;

  // serial crc-32 over 64 bits from bit 0 upward
  function automatic logic [31:0] serial_crc(input logic [63:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return ~crc;
  endfunction

  // the CRC is linear in the data, so each CRC bit is the parity of a fixed subset of the
  // 64 data bits, inverted where the CRC of all zeros has a one.
  function automatic logic [31:0][63:0] crc_matrix();
    logic [31:0][63:0] matrix;
    logic [31:0]       zero_crc;
    logic [31:0]       column;
    zero_crc = serial_crc(64'd0);
    for (int j = 0; j < 64; j++) begin
      column = serial_crc(64'd1 << j) ^ zero_crc;
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0]       CRC_OF_ZERO = serial_crc(64'd0);
  localparam logic [31:0][63:0] CRC_MATRIX = crc_matrix();

  // stage 1: crc, kind and epoch
  logic [31:0] crc;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc[i] = ^(flit_data[63:0] & CRC_MATRIX[i]) ^ CRC_OF_ZERO[i];
    end
  end

  logic        check_valid;
  logic        header_good;
  logic        check_nak;
  logic        check_start;
  logic        check_zero;
  logic [19:0] check_sequence;
  logic [19:0] check_acknowledged;
  logic        restart_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= flit_valid;
    end
  end

  logic check_clk;

  cce_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (flit_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      header_good <= 1'b0;
      check_nak <= 1'b0;
      check_start <= 1'b0;
      check_zero <= 1'b0;
      check_sequence <= '0;
      check_acknowledged <= '0;
    end else begin
      header_good <= crc == flit_data[95:64] && (flit_data[3:0] == KIND_ACK || flit_data[3:0] == KIND_NAK) && flit_data[15:8] == epoch
                  && !restart_take && !restart;
      check_nak <= flit_data[3:0] == KIND_NAK;
      check_start <= flit_data[4];
      check_zero <= flit_data[35:16] == 20'd0;
      check_sequence <= flit_data[35:16];
      check_acknowledged <= flit_data[3:0] == KIND_NAK ? flit_data[35:16] - 20'd1 : flit_data[35:16];
    end
  end

  // acknowledged sequence as it stands after the latest taken message
  // for two cycles after a message is taken the commit unit may not show it yet, so its value
  // comes from here, so that an older sequence is never taken as new.
  logic        taken_recent;
  logic        taken_earlier;
  logic [19:0] taken_acknowledged;
  logic [19:0] current_acknowledged;

  assign taken_recent = ack_valid || taken_earlier;
  assign current_acknowledged = taken_recent ? taken_acknowledged : acked_sequence;

  // stage 2: sequence window, which may wrap
  logic after_acknowledged;
  logic within_sent;
  logic window_unwrapped;
  logic in_window;
  logic start_answer;
  logic start_missed;
  logic start_retry;
  logic take;
  logic take_window;
  logic take_start;

  assign after_acknowledged = check_sequence > current_acknowledged;
  assign within_sent = check_sequence <= last_sent_sequence;
  assign window_unwrapped = last_sent_sequence >= current_acknowledged;
  assign in_window = window_unwrapped ? after_acknowledged && within_sent : after_acknowledged || within_sent;

  // until the start record is acknowledged only the mirror's answer to it, an ACK of its sequence with the start
  // bit, is taken. nothing of the epoch is acknowledged before it, so its sequence is the first unacknowledged one. a NAK 0 then says that the mirror missed the start record, which is sent again
  // as on a NAK of the first unacknowledged record. any other answer of the current epoch comes from a mirror that
  // already holds the epoch, so a new epoch begins. once the start is acknowledged, a NAK 0 comes from a mirror
  // that lost its epoch, and a new epoch begins with resume.
  assign start_answer = check_start && !check_nak && check_sequence == start_sequence;
  assign start_missed = check_nak && check_zero;
  assign start_retry = start_missed && !start_answer;
  assign take_window = start_acked && in_window && !start_missed;
  assign take_start = !start_acked && (start_answer || start_missed);
  assign take = check_valid && header_good && (take_window || take_start);
  assign restart_take = check_valid && header_good && (start_acked ? start_missed : !(start_answer || start_missed));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      drop <= 1'b0;
      restart <= 1'b0;
      restart_resume <= 1'b0;
      start_acked <= 1'b0;
      taken_earlier <= 1'b0;
      taken_acknowledged <= '0;
    end else begin
      ack_valid <= take;
      drop <= check_valid && !take && !restart_take;
      restart <= restart_take;
      restart_resume <= restart_take && start_acked;
      taken_earlier <= ack_valid;
      if (restart_take) begin
        start_acked <= 1'b0;
      end else if (take && start_answer) begin
        start_acked <= 1'b1;
      end
      if (take) begin
        taken_acknowledged <= start_retry ? current_acknowledged : check_acknowledged;
      end
    end
  end

  logic ack_clk;

  cce_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (check_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (!rst_n) begin
      ack_nak <= 1'b0;
      ack_sequence <= '0;
    end else begin
      ack_nak <= check_nak;
      ack_sequence <= start_retry ? start_sequence : check_sequence;
    end
  end

endmodule
