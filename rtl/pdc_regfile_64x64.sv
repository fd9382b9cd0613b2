// Register file of 64 rows with one read port and one bit-masked write port.
module pdc_regfile_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Capture cycles in test mode must not write the array.
  logic read_chip_enable;
  logic write_chip_enable;

  assign read_chip_enable = read_enable & ~test_mode;
  assign write_chip_enable = write_enable & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_chip_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_chip_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
