module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] memory [0:255];
  integer   word;

  // read data is unknown after any cycle without a read, and carries the bench's injected errors
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in] ^ sram_faults::flip_256x256[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

  // an unknown enable or address spoils what it may have written
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in !== 1'bx) begin
        memory[addr_in] <= {256{1'bx}};
      end else begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
