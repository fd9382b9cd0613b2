// Scan shift testbench around the top netlist and its four slices.
module scan_shift_cache_tb;

  logic       clk;
  logic       ring_clk;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_driver u_driver (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  pdc_cache dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .req_rx_valid   (1'b0),
    .req_rx_ready   (),
    .req_rx_data    ('0),
    .req_tx_valid   (1'b0),
    .req_tx_ready   (),
    .req_tx_data    ('0),
    .rsp_a_valid    (),
    .rsp_a_data     (),
    .rsp_b_valid    (),
    .rsp_b_data     (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
