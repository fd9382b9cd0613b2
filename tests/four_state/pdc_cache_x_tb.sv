`timescale 1ps/1ps
// Starts pdc_cache from unknown state and checks that no control output stays unknown after reset.
module pdc_cache_x_tb;

  localparam int CLK_HALF = 588;
  localparam int RING_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         req_rx_valid;
  logic         req_rx_ready;
  logic [111:0] req_rx_data;
  logic         req_tx_valid;
  logic         req_tx_ready;
  logic [111:0] req_tx_data;
  logic         rsp_a_valid;
  logic [95:0]  rsp_a_data;
  logic         rsp_b_valid;
  logic [95:0]  rsp_b_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  integer cycles;
  integer failures;
  logic   core_checked;
  logic   ring_checked;

  pdc_cache dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_HALF / 3);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  // Request and ring data stay unknown, because nothing may depend on them
  // while valid is low.
  initial begin
    req_rx_valid = 1'b0;
    req_tx_valid = 1'b0;
    req_rx_data = 'x;
    req_tx_data = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // RESETS AT MINIMUM LENGTH
  initial begin
    core_checked = 1'b0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    ring_checked = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_HALF / 2);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // CHECKS
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      if (failures < 20)
        $display("FAIL %0t ps: %s is %b after reset", $time, name, value);
      failures = failures + 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      check("req_rx_ready", req_rx_ready);
      check("req_tx_ready", req_tx_ready);
      check("rsp_a_valid", rsp_a_valid);
      check("rsp_b_valid", rsp_b_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check("ring_in_ready", ring_in_ready);
      check("ring_out_valid", ring_out_valid);
    end
  end

  // RUN
  initial begin
    failures = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 5000;
    repeat (CORE_RESET_CYCLES + cycles) @(posedge clk);
    $display("after %0d clk cycles: req_rx_ready %b req_tx_ready %b rsp_a_valid %b rsp_b_valid %b ring_in_ready %b ring_out_valid %b",
             cycles, req_rx_ready, req_tx_ready, rsp_a_valid, rsp_b_valid, ring_in_ready, ring_out_valid);
    if (failures == 0) begin
      $display("PASS no control output unknown after reset");
      $finish;
    end
    $display("FAIL %0d unknown control output samples after reset", failures);
    $fatal(1);
  end

endmodule
