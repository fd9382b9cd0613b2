// Scan shift testbench around the slice netlist.
module scan_shift_slice_tb;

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

  pdc_slice dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .w_rst_n      (1'b1),
    .w_ring_rst_n (1'b1),
    .w_pos        (2'd0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .w_scan_in    (scan_in),
    .w_ring_valid (1'b0),
    .w_ring_data  (16'd0),
    .w_req_a      ('0),
    .w_req_b      ('0),
    .w_rsp_a      (),
    .w_rsp_b      (),
    .e_req_a      (),
    .e_req_b      (),
    .e_rsp_a      ('0),
    .e_rsp_b      ('0),
    .e_ring_valid (),
    .e_ring_data  (),
    .e_scan_out   (scan_out)
  );

endmodule
