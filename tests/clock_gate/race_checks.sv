package clock_gate_race;

  int failures = 0;
  int flop_loads = 0;
  int flop_changes = 0;
  int flops_shown = 0;
  int macro_reads = 0;
  int macro_writes = 0;
  int macro_changes = 0;
  int macros_shown = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("CLOCK-GATE RACE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

endpackage

// A check reads its inputs at a clock edge as they stood at the end of the previous time step, whichever order the
// simulator runs the edge in, and compares the output that the edge gave when the next edge of the same clock
// comes, since the output changes at no other time.
module clock_gate_flop_check #(
  parameter string NAME = "",
  parameter bit INVERTED = 1'b1
) (
  input logic clk,
  input logic d,
  input logic scan_enable,
  input logic scan_in,
  input logic q
);

  logic [2:0] inputs;
  logic [2:0] inputs_now = 'x;
  logic [2:0] inputs_settled = 'x;
  logic       q_now = 'x;
  logic       q_settled = 'x;
  realtime    inputs_changed = -1.0;
  realtime    q_changed = -1.0;
  realtime    edge_time = -1.0;
  bit         changed_at_edge = 1'b0;
  bit         expecting = 1'b0;
  bit         shown = 1'b0;
  logic       expected;

  assign inputs = {scan_enable, scan_in, d};

  always @(inputs) begin
    if ($realtime != inputs_changed) begin
      inputs_settled = inputs_now;
      inputs_changed = $realtime;
    end
    inputs_now = inputs;
    if ($realtime == edge_time)
      changed_at_edge = 1'b1;
  end

  always @(q) begin
    if ($realtime != q_changed) begin
      q_settled = q_now;
      q_changed = $realtime;
    end
    q_now = q;
  end

  always @(posedge clk) begin
    logic [2:0] prior;
    logic       q_before;
    logic       captured;


    if ($realtime == inputs_changed) prior = inputs_settled;
    else prior = inputs;
    if ($realtime == q_changed) q_before = q_settled;
    else q_before = q;

    // the output that the last edge gave
    if (expecting) begin
      clock_gate_race::flop_loads++;
      if (q_before !== expected)
        clock_gate_race::fail($sformatf("%s held %b after its edge at %0.3f ns, %b expected from its inputs before that edge",
                                        NAME, q_before, edge_time, expected));
      else if (changed_at_edge) begin
        clock_gate_race::flop_changes++;
        if (!shown) begin
          shown = 1'b1;
          clock_gate_race::flops_shown++;
        end
      end
    end

    captured = prior[2] ? prior[1] : prior[0];
    expecting = !$isunknown(prior);
    expected = INVERTED ? ~captured : captured;
    edge_time = $realtime;
    changed_at_edge = $realtime == inputs_changed;
  end

endmodule

// a macro port pair, with its contents kept from the writes that the check has seen
module clock_gate_macro_check #(
  parameter string NAME = "",
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    write_clk,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [WIDTH-1:0]        write_data,
  input logic [WIDTH-1:0]        write_mask,
  input logic                    read_clk,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic [WIDTH-1:0]        read_data
);

  localparam int WRITE_BITS = 1 + ADDRESS_BITS + 2 * WIDTH;
  localparam int READ_BITS = 1 + ADDRESS_BITS;

  // a word counts as known only once the check has seen it written, because Verilator has no unknown value
  logic [WIDTH-1:0] contents [1 << ADDRESS_BITS];
  bit               known [1 << ADDRESS_BITS];

  // values at the end of the previous time step
  logic [WRITE_BITS-1:0] write_inputs;
  logic [WRITE_BITS-1:0] write_now = 'x;
  logic [WRITE_BITS-1:0] write_settled = 'x;
  realtime               write_changed = -1.0;
  logic [READ_BITS-1:0]  read_inputs;
  logic [READ_BITS-1:0]  read_now = 'x;
  logic [READ_BITS-1:0]  read_settled = 'x;
  realtime               read_changed = -1.0;
  realtime               read_edge = -1.0;
  bit                    read_changed_at_edge = 1'b0;
  logic [WIDTH-1:0]      data_now = 'x;
  logic [WIDTH-1:0]      data_settled = 'x;
  realtime               data_changed = -1.0;

  assign write_inputs = {write_enable, write_address, write_data, write_mask};
  assign read_inputs = {read_enable, read_address};

  always @(write_inputs) begin
    if ($realtime != write_changed) begin
      write_settled = write_now;
      write_changed = $realtime;
    end
    write_now = write_inputs;
  end

  always @(read_inputs) begin
    if ($realtime != read_changed) begin
      read_settled = read_now;
      read_changed = $realtime;
    end
    read_now = read_inputs;
    if ($realtime == read_edge)
      read_changed_at_edge = 1'b1;
  end

  always @(read_data) begin
    if ($realtime != data_changed) begin
      data_settled = data_now;
      data_changed = $realtime;
    end
    data_now = read_data;
  end

  // a write is kept aside until its time step has passed, because a read at the same edge takes the old word
  bit                    write_pending = 1'b0;
  realtime               pending_time;
  logic [WRITE_BITS-1:0] pending;
  bit                    pending_clean;
  bit                    read_shown = 1'b0;

  function automatic void commit();
    logic [ADDRESS_BITS-1:0] address;
    logic [WIDTH-1:0]        data;
    logic [WIDTH-1:0]        mask;
    if (!write_pending || pending_time == $realtime)
      return;
    write_pending = 1'b0;
    {address, data, mask} = pending[WRITE_BITS-2:0];
    if (!pending_clean) begin
      foreach (known[word])
        known[word] = 1'b0;
    end else if (known[address] || mask == '1) begin
      contents[address] = (contents[address] & ~mask) | (data & mask);
      known[address] = !$isunknown(contents[address]);
    end
  endfunction

  always @(posedge write_clk) begin
    logic [WRITE_BITS-1:0] prior;

    commit();
    if ($realtime == write_changed) prior = write_settled;
    else prior = write_inputs;

    if (prior[WRITE_BITS-1] !== 1'b0) begin
      write_pending = 1'b1;
      pending_time = $realtime;
      pending = prior;
      pending_clean = !$isunknown(prior);
      if (pending_clean)
        clock_gate_race::macro_writes++;
    end
  end

  bit               expecting = 1'b0;
  logic [WIDTH-1:0] expected;
  logic [ADDRESS_BITS-1:0] expected_address;

  always @(posedge read_clk) begin
    logic [READ_BITS-1:0] prior;
    logic [WIDTH-1:0]     data_before;

    commit();
    if ($realtime == read_changed) prior = read_settled;
    else prior = read_inputs;
    if ($realtime == data_changed) data_before = data_settled;
    else data_before = read_data;

    // the word that the last edge read
    if (expecting) begin
      if (data_before !== expected)
        clock_gate_race::fail($sformatf("%s read %h at address %0d after its edge at %0.3f ns, which held %h",
                                        NAME, data_before, expected_address, read_edge, expected));
      else if (read_changed_at_edge) begin
        clock_gate_race::macro_changes++;
        if (!read_shown) begin
          read_shown = 1'b1;
          clock_gate_race::macros_shown++;
        end
      end
    end

    expecting = prior[READ_BITS-1] === 1'b1 && !$isunknown(prior) && known[prior[ADDRESS_BITS-1:0]];
    if (prior[READ_BITS-1] === 1'b1)
      clock_gate_race::macro_reads++;
    if (expecting) begin
      expected_address = prior[ADDRESS_BITS-1:0];
      expected = contents[expected_address];
    end
    read_edge = $realtime;
    read_changed_at_edge = $realtime == read_changed;
  end

endmodule
