// Single-port 2048x39 SRAM for one copy of the reverse map.
module pdc_sram_2048x39 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // Capture cycles in test mode must not write the array.
  logic chip_enable;

  assign chip_enable = enable & ~test_mode;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
