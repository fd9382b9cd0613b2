`timescale 1ns/1ps

module pdc_slice_lanes_tb;

  import pdc_pkg::*;

  localparam int CLEAR_CYCLES = 300;          // tag clear of 256 sets, with margin
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int QUEUE_LIMIT = 12;            // outstanding requests, below the queue depth
  localparam int DRAIN_LIMIT = 2000;

  // CLOCKS AND PORTS
  real clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic w_rst_n = 1'b0;
  logic w_ring_rst_n = 1'b0;

  logic [LANE_REQ_W-1:0] w_req_a = '0;
  logic [LANE_REQ_W-1:0] w_req_b = '0;
  logic [LANE_RSP_W-1:0] w_rsp_a;
  logic [LANE_RSP_W-1:0] w_rsp_b;
  logic [LANE_REQ_W-1:0] e_req_a;
  logic [LANE_REQ_W-1:0] e_req_b;
  logic [LANE_RSP_W-1:0] e_rsp_a = '0;
  logic [LANE_RSP_W-1:0] e_rsp_b = '0;
  logic                  e_ring_valid;
  logic [15:0]           e_ring_data;
  logic [7:0]            e_scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  pdc_slice dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .w_rst_n      (w_rst_n),
    .w_ring_rst_n (w_ring_rst_n),
    .w_pos        (2'd0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .w_scan_in    (8'd0),
    .w_ring_valid (1'b0),
    .w_ring_data  (16'd0),
    .w_req_a      (w_req_a),
    .w_req_b      (w_req_b),
    .w_rsp_a      (w_rsp_a),
    .w_rsp_b      (w_rsp_b),
    .e_req_a      (e_req_a),
    .e_req_b      (e_req_b),
    .e_rsp_a      (e_rsp_a),
    .e_rsp_b      (e_rsp_b),
    .e_ring_valid (e_ring_valid),
    .e_ring_data  (e_ring_data),
    .e_scan_out   (e_scan_out)
  );

  // BENCH STATE
  int          errors = 0;
  longint      cycle = 0;
  bit          judging = 1'b0;
  bit          sending = 1'b0;
  int unsigned next_tag = 1;
  int unsigned next_through = 32'h8000_0000;
  lane_request_t outstanding[$];              // own requests, oldest first
  longint      own_answers = 0;
  longint      through_words = 0;
  longint      paired_cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == 40) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // Key requests to an empty slice, so each answer follows from the request alone
  function automatic lane_request_t own_request(bit port);
    lane_request_t request;
    request = '0;
    request.valid = 1'b1;
    request.port = port;
    request.slice = 2'd0;
    request.set = 8'($urandom());
    request.key_tag = 30'($urandom());
    request.psn = $urandom();
    request.opcode = 5'($urandom());
    request.first = 1'($urandom_range(3) == 0);
    request.tag = next_tag;
    next_tag++;
    return request;
  endfunction

  // A word of a slice further east, which must pass unchanged
  function automatic lane_response_t through_word();
    lane_response_t word;
    word = lane_response_t'({$urandom(), $urandom(), $urandom(), $urandom()});
    word.valid = 1'b1;
    word.slice = 2'($urandom_range(3, 1));
    word.response.tag = next_through;
    next_through++;
    return word;
  endfunction

  // LANE CHECKS
  task automatic check_own(lane_response_t word, string lane);
    lane_request_t request;
    result_t expected;
    if (outstanding.size() == 0) begin
      fail($sformatf("lane %s: response with tag %0d and no request outstanding", lane, word.response.tag));
      return;
    end
    request = outstanding.pop_front();
    own_answers++;
    expected = request.first ? RESULT_NACK_RESOURCE : RESULT_NO_CONTEXT;
    if (word.response.tag != request.tag)
      fail($sformatf("lane %s: response with tag %0d where tag %0d was next in order", lane, word.response.tag,
                     request.tag));
    else if (word.completion || word.slice != 2'd0 || word.set != request.set || word.unused_id_valid
             || word.response.result != expected || word.response.port != request.port
             || word.response.local_pdc_id != 16'd0 || word.response.base_psn != 32'd0
             || word.response.advance != 7'd0 || word.response.reserved != 4'd0)
      fail($sformatf("lane %s: tag %0d answered %s set %0d port %0d ID %04h base %08h, expected %s set %0d port %0d",
                     lane, request.tag, word.response.result.name(), word.set, word.response.port,
                     word.response.local_pdc_id, word.response.base_psn, expected.name(), request.set, request.port));
  endtask

  // The word that entered from the east at the last edge leaves on the same lane
  task automatic check_lane(logic [LANE_RSP_W-1:0] west, lane_response_t east, string lane);
    if (east.valid) begin
      through_words++;
      if (west !== east)
        fail($sformatf("lane %s: word with tag %0d from the east did not pass unchanged", lane, east.response.tag));
    end else if (west[LANE_RSP_W-1] === 1'b1) begin
      check_own(lane_response_t'(west), lane);
    end else if (west[LANE_RSP_W-1] !== 1'b0) begin
      fail($sformatf("lane %s: valid bit is %b", lane, west[LANE_RSP_W-1]));
    end
  endtask

  // EAST TRAFFIC
  // Mostly both lanes full, so the holding register fills to two entries and
  // then drains one lane at a time.
  task automatic drive_east();
    int roll;
    roll = $urandom_range(99);
    if (roll < 55) begin
      e_rsp_a = through_word();
      e_rsp_b = through_word();
    end else if (roll < 75) begin
      e_rsp_a = through_word();
    end else if (roll < 95) begin
      e_rsp_b = through_word();
    end
  endtask

  // Inputs change at the falling edge and outputs are read there
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (judging) begin
      check_lane(w_rsp_a, e_rsp_a, "A");
      check_lane(w_rsp_b, e_rsp_b, "B");
      if (!e_rsp_a[LANE_RSP_W-1] && !e_rsp_b[LANE_RSP_W-1] && w_rsp_a[LANE_RSP_W-1] && w_rsp_b[LANE_RSP_W-1])
        paired_cycles++;
    end

    w_req_a = '0;
    w_req_b = '0;
    if (sending && cycle % 2 == 0 && outstanding.size() < QUEUE_LIMIT && $urandom_range(9) < 8) begin
      lane_request_t request;
      request = own_request(1'($urandom()));
      if (request.port)
        w_req_b = request;
      else
        w_req_a = request;
      outstanding.push_back(request);
    end

    e_rsp_a = '0;
    e_rsp_b = '0;
    if (sending)
      drive_east();
  end

  // RUN
  initial begin : run
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "inject_lanes";
    if (test_name != "inject_lanes") begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end

    repeat (8) @(negedge clk);
    w_rst_n = 1'b1;
    @(negedge ring_clk);
    w_ring_rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);

    judging = 1'b1;
    sending = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    sending = 1'b0;

    for (int waited = 0; outstanding.size() > 0 && waited < DRAIN_LIMIT; waited++)
      @(negedge clk);
    repeat (4) @(negedge clk);
    if (outstanding.size() > 0)
      fail($sformatf("%0d requests, the oldest with tag %0d, got no response", outstanding.size(),
                     outstanding[0].tag));

    $display("lanes: %0d own responses, %0d words passed from the east, %0d cycles with two own words at once",
             own_answers, through_words, paired_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
