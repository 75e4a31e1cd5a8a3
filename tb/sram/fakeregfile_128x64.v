module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0]  rdata_out;
  input      [6:0]   raddr_in;
  input              ren_in;
  input              rclk;
  input      [63:0]  wdata_in;
  input      [6:0]   waddr_in;
  input              wen_in;
  input      [63:0]  wmask_in;
  input              wclk;

  reg [63:0] memory [0:127];
  integer    word;

  // read data is unknown after any cycle without a read
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // masked write; an unknown enable or address spoils what it may have written
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in !== 1'bx) begin
        memory[waddr_in] <= memory[waddr_in] & ~wmask_in | {64{1'bx}} & wmask_in;
      end else begin
        for (word = 0; word < 128; word = word + 1) begin
          memory[word] <= memory[word] & ~wmask_in | {64{1'bx}} & wmask_in;
        end
      end
    end
  end

endmodule
