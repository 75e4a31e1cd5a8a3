module cce_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [639:0] write_data,

  input  logic         walk_valid,
  output logic         walk_ready,
  input  logic [7:0]   walk_address,

  input  logic         send_valid,
  output logic         send_ready,
  input  logic [7:0]   send_address,
  output logic         send_data_valid,

  output logic [639:0] read_data
);

  logic       walk_read;
  logic       send_read;
  logic [7:0] address;
  logic       data_select;
  logic       header_select;

  // the streamer's write always wins, then the retire walk
  assign walk_ready = !write_valid;
  assign send_ready = !write_valid && !walk_valid;
  assign walk_read = walk_valid && walk_ready;
  assign send_read = send_valid && send_ready;

  assign address = write_valid ? write_address : (walk_valid ? walk_address : send_address);
  assign data_select = write_valid || send_read;
  assign header_select = data_select || walk_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_data_valid <= 1'b0;
    end else begin
      send_data_valid <= send_read;
    end
  end

  // record bits 511:0
  cce_sram_256x128 u_data0 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select),
    .write       (write_valid),
    .address     (address),
    .write_data  (write_data[127:0]),
    .read_data   (read_data[127:0])
  );

  cce_sram_256x128 u_data1 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select),
    .write       (write_valid),
    .address     (address),
    .write_data  (write_data[255:128]),
    .read_data   (read_data[255:128])
  );

  cce_sram_256x128 u_data2 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select),
    .write       (write_valid),
    .address     (address),
    .write_data  (write_data[383:256]),
    .read_data   (read_data[383:256])
  );

  cce_sram_256x128 u_data3 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select),
    .write       (write_valid),
    .address     (address),
    .write_data  (write_data[511:384]),
    .read_data   (read_data[511:384])
  );

  // header, of which the retire walk reads only the low word
  cce_sram_256x64 u_header0 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (header_select),
    .write       (write_valid),
    .address     (address),
    .write_data  (write_data[575:512]),
    .read_data   (read_data[575:512])
  );

  cce_sram_256x64 u_header1 (
    .clk         (clk),
    .test_enable (test_enable),
    .select      (data_select),
    .write       (write_valid),
    .address     (address),
    .write_data  (write_data[639:576]),
    .read_data   (read_data[639:576])
  );

endmodule
