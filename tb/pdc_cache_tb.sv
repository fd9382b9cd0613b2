`timescale 1ns/1ps

module pdc_cache_tb;

  import pdc_pkg::*;
  import pdc_ref_model_pkg::*;

  // RING REGISTERS
  localparam int NODE_TOP = 0;
  localparam int REG_IDENT = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_BOUND_IDS = 8'h02;
  localparam int REG_FREE_QUEUE = 8'h03;
  localparam int REG_RX_ACCEPTED = 8'h04;
  localparam int REG_TX_ACCEPTED = 8'h05;
  localparam int REG_RECLAIMED = 8'h06;
  localparam int REG_SCRATCH = 8'h07;
  localparam int REG_LOOKUPS = 8'h00;
  localparam int REG_CREATES = 8'h01;
  localparam int REG_NACKS = 8'h02;
  localparam int REG_CLOSES = 8'h03;
  localparam int REG_FREES = 8'h04;
  localparam int REG_QUEUE_PEAK = 8'h05;
  localparam int REG_HOLD_CYCLES = 8'h06;
  localparam int TOP_REGISTERS = 8;
  localparam int SLICE_REGISTERS = 7;

  localparam int STATUS_LOST = -1;
  localparam int FREE_QUEUE_DEPTH = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_ACTS_CYCLES = 3;       // core cycles from rst_n low until the ports are judged
  localparam int RING_WAKE_CYCLES = 8;        // ring cycles that ring_in_ready stays low after ring_rst_n rises
  localparam int MAP_INIT_CYCLES = 4096;      // 2048 map words, a read and a write each
  localparam int ANSWER_LIMIT = 20000;        // cycles a request may wait for its response
  localparam int RING_LIMIT = 400;            // ring cycles a transfer may take
  localparam int COMMAND_WAIT = 8;            // cycles a free-way command yields lane B to the transmit port

  // Close accepted to create accepted, for three reclaims in a row. The notice
  // leaves at 16, and each reclaim then takes a clear behind at most nine map
  // operations of two cycles, the command wait and 14 cycles to the slice's
  // write-back, which comes to 16 + 3 * (20 + 8 + 14) = 142.
  localparam int RECLAIM_BOUND = 150;

  localparam int BUSY_LATENCY = 51;           // the 24th request of a busy period, the other port keeping the slice full

  // The same request in slice 0 or 1 when responses from the east hold both
  // responses of every issue pair, which adds 3 cycles a pair after the first.
  localparam int EAST_BUSY_LATENCY = 85;
  localparam int EAST_RESPONSE_GAP = 5;       // a busy slice 0 or 1 issues twice in at most 7 cycles, at gaps 2 and 5

  // Notice taken to completion, for one reclaim while the receive port keeps
  // the slice full. The notice is queued a cycle later, the clear and the
  // move to the command register take at most 21 cycles, and the command
  // reaches its completion at most 47 cycles after that, so 1 + 21 + 47 = 69.
  localparam int BUSY_RECLAIM_BOUND = 69;

  // CLOCKS AND PORTS
  real clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         req_rx_valid = 1'b0;
  logic         req_rx_ready;
  logic [111:0] req_rx_data = '0;
  logic         req_tx_valid = 1'b0;
  logic         req_tx_ready;
  logic [111:0] req_tx_data = '0;
  logic         rsp_a_valid;
  logic [95:0]  rsp_a_data;
  logic         rsp_b_valid;
  logic [95:0]  rsp_b_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts out of phase with clk, as the two are asynchronous.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  pdc_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_rx_valid   (req_rx_valid),
    .req_rx_ready   (req_rx_ready),
    .req_rx_data    (req_rx_data),
    .req_tx_valid   (req_tx_valid),
    .req_tx_ready   (req_tx_ready),
    .req_tx_data    (req_tx_data),
    .rsp_a_valid    (rsp_a_valid),
    .rsp_a_data     (rsp_a_data),
    .rsp_b_valid    (rsp_b_valid),
    .rsp_b_data     (rsp_b_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  typedef struct {
    request_t request;
    longint   earliest;                 // first edge at which it may be accepted
    bit       chase;                    // follow a CREATED at once with a local request
    bit       learn;                    // keep a created context for the traffic generator
    bit       follows;                  // the local request that follows a CREATED
  } send_t;

  typedef struct {
    request_t request;
    bit       port;
    longint   accept;
    bit       chase;
    bit       learn;
  } record_t;

  typedef struct {
    logic [39:0] key;
    logic [15:0] id;
    logic [31:0] psn;
  } owned_t;

  pdc_ref_model model;
  string        test_name;
  int           errors = 0;
  longint       cycle = 0;
  longint       ring_cycle = 0;
  int unsigned  next_tag = 1;

  send_t        queue[2][$];
  send_t        current[2];
  bit           presenting[2];
  bit           accepting[2];
  bit           generator[2];
  record_t      outstanding[int unsigned];
  response_t    answers[int unsigned];
  longint       answer_cycle[int unsigned];
  longint       accept_cycles[int unsigned];
  int unsigned  in_order[2][SLICES][$];    // tags of one port to one slice, oldest first
  int           order_slice[int unsigned];
  longint       chase_delay_min = 1 << 30;
  longint       accepted_total = 0;
  longint       accepted_port[2];
  longint       both_lanes_busy = 0;
  longint       chase_delay_max = 0;
  int unsigned  follow_tags[$];            // local requests sent right behind their CREATED
  int unsigned  close_after_tag = 0;       // a create whose context is closed at once
  logic [15:0]  closed_at_once = '0;
  bit           watch_stalls = 1'b0;
  longint       tx_stall_cycles[$];        // cycles with a transmit request refused

  // Stream that keeps one slice's queue full
  bit           flood_on = 1'b0;
  bit           flood_port = 1'b0;
  owned_t       flood_targets[$];          // contexts of the slice, updated in turn
  int           flood_count = 0;
  bit           flood_probing = 1'b0;
  owned_t       flood_probe;               // context asked for in every other request, below its window
  int unsigned  probe_tags[$];
  longint       flood_refusals[$];         // cycles with the stream's request refused

  bit           judging = 1'b0;
  longint       core_quiet_until = 0;
  longint       release_cycle = 0;
  bit           ready_seen[2];
  longint       ready_rise_cycle = 0;

  // Traffic generator mix, in percent
  int           mix_new = 4;
  int           mix_close = 4;
  int           mix_local = 46;
  int           mix_stale = 0;
  int           mix_wrong_generation = 0;
  int           mix_closing = 0;
  owned_t       owned[2][$];
  logic [15:0]  closing_ids[2][$];
  logic [15:0]  stale_ids[$];
  int unsigned  key_serial = 0;

  // Ring state
  int           ring_epoch = 0;
  bit           ring_in_flight = 1'b0;
  longint       ring_busy_from = 0;
  logic [15:0]  ring_words[$];
  bit           ring_judging = 1'b0;
  longint       ring_quiet_until = 0;
  longint       ring_release_cycle = 0;
  int           ring_transfer_cycles = 0;
  bit           background_done = 1'b1;
  int           background_status = 0;
  logic [15:0]  background_value = '0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == 40) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic string describe(request_t request, bit port);
    return $sformatf("port %s tag %0d %s %06h:%04h psn %08h%s%s", port ? "tx" : "rx", request.tag,
                     request.local_id ? "local" : "key", request.fabric_address, request.pdc_id,
                     request.psn, request.first ? " first" : "", request.close ? " close" : "");
  endfunction

  // REQUESTS
  function automatic logic [39:0] fresh_key(int location);
    logic [29:0] upper;
    key_serial++;
    upper = {key_serial[17:0], 12'($urandom())};
    if (location < 0)
      location = $urandom_range(LOCATIONS - 1);
    return model.key_at(location, upper);
  endfunction

  function automatic request_t key_request(logic [39:0] key, logic [31:0] psn, bit first, bit close);
    request_t request;
    request = '0;
    request.fabric_address = key[39:16];
    request.pdc_id = key[15:0];
    request.psn = psn;
    request.opcode = 5'($urandom());
    request.first = first;
    request.close = close;
    request.local_id = 1'b0;
    return request;
  endfunction

  // The first-packet flag is ignored on a local request, so it is set at random.
  function automatic request_t local_request(logic [15:0] id, logic [31:0] psn, bit close);
    request_t request;
    request = '0;
    request.fabric_address = 24'($urandom());
    request.pdc_id = id;
    request.psn = psn;
    request.opcode = 5'($urandom());
    request.first = 1'($urandom());
    request.close = close;
    request.local_id = 1'b1;
    return request;
  endfunction

  function automatic int unsigned send(bit port, request_t request, longint earliest = 0,
                                       bit chase = 1'b0, bit learn = 1'b0);
    send_t entry;
    request.tag = next_tag;
    next_tag++;
    entry.request = request;
    entry.earliest = earliest;
    entry.chase = chase;
    entry.learn = learn;
    entry.follows = 1'b0;
    queue[port].push_back(entry);
    return request.tag;
  endfunction

  // TRAFFIC GENERATOR
  function automatic logic [31:0] next_psn(bit port, int index);
    logic [31:0] psn;
    int roll;
    roll = $urandom_range(99);
    psn = owned[port][index].psn;
    if (roll < 80)
      owned[port][index].psn = psn + 32'd1;
    else if (roll < 90)
      psn = psn + 32'($urandom_range(40, 1));
    else if (roll < 95)
      psn = psn - 32'($urandom_range(8, 1));
    else
      psn = psn + 32'($urandom_range(5000, 64));
    return psn;
  endfunction

  function automatic send_t generate_request(int port);
    send_t entry;
    request_t request;
    pdc_ref_context target;
    logic [15:0] id;
    int roll;
    int index;
    int stale_limit;
    int wrong_limit;
    int closing_limit;
    int local_limit;
    roll = $urandom_range(99);
    entry.earliest = 0;
    entry.chase = 1'b0;
    entry.learn = 1'b0;
    entry.follows = 1'b0;

    stale_limit = mix_new + mix_close + mix_stale;
    wrong_limit = stale_limit + mix_wrong_generation;
    closing_limit = wrong_limit + mix_closing;
    local_limit = closing_limit + mix_local;

    if (owned[port].size() < 8 || roll < mix_new) begin
      request = key_request(fresh_key(-1), $urandom(), 1'b1, 1'b0);
      entry.learn = 1'b1;
    end else if (roll < mix_new + mix_close) begin
      index = $urandom_range(owned[port].size() - 1);
      if ($urandom_range(1))
        request = local_request(owned[port][index].id, owned[port][index].psn, 1'b1);
      else
        request = key_request(owned[port][index].key, owned[port][index].psn, 1'b0, 1'b1);
      closing_ids[port].push_back(owned[port][index].id);
      if (closing_ids[port].size() > 16)
        void'(closing_ids[port].pop_front());
      owned[port].delete(index);
    end else if (roll < stale_limit && stale_ids.size() > 0) begin
      index = $urandom_range(stale_ids.size() - 1);
      request = local_request(stale_ids[index], $urandom(), 1'($urandom_range(9) == 0));
    end else if (roll < wrong_limit) begin
      index = $urandom_range(owned[port].size() - 1);
      id = owned[port][index].id;
      id[15:12] = id[15:12] + 4'($urandom_range(15, 1));
      request = local_request(id, $urandom(), 1'b0);
    end else if (roll < closing_limit && closing_ids[port].size() > 0) begin
      index = $urandom_range(closing_ids[port].size() - 1);
      request = local_request(closing_ids[port][index], $urandom(), 1'($urandom_range(3) == 0));
    end else if (roll < local_limit) begin
      index = $urandom_range(owned[port].size() - 1);
      request = local_request(owned[port][index].id, next_psn(port[0], index), 1'b0);
    end else begin
      index = $urandom_range(owned[port].size() - 1);
      request = key_request(owned[port][index].key, next_psn(port[0], index), 1'($urandom_range(19) == 0), 1'b0);
    end

    request.tag = next_tag;
    next_tag++;
    entry.request = request;
    return entry;
  endfunction

  // RESPONSE MONITOR
  task automatic take(logic [95:0] word, longint taken);
    response_t response;
    record_t record;
    send_t chase;
    response = response_t'(word);

    if (!outstanding.exists(response.tag)) begin
      fail($sformatf("response with unknown tag %0d (%s)", response.tag, response.result.name()));
      return;
    end
    record = outstanding[response.tag];
    outstanding.delete(response.tag);
    check_order(record);
    answers[response.tag] = response;
    answer_cycle[response.tag] = taken;

    if (response.port != record.port)
      fail($sformatf("%s: response gives source port %0d", describe(record.request, record.port), response.port));
    if (response.reserved != 4'd0)
      fail($sformatf("%s: reserved bits %h", describe(record.request, record.port), response.reserved));
    if (!model.check(record.request, record.accept, taken, response))
      fail($sformatf("%s accepted %0d taken %0d: %s", describe(record.request, record.port), record.accept,
                     taken, model.message));

    if (response.result == RESULT_CREATED && record.learn)
      owned[record.port].push_back('{key: {record.request.fabric_address, record.request.pdc_id},
                                     id: response.local_pdc_id, psn: response.base_psn});

    if (response.result == RESULT_CREATED && response.tag == close_after_tag) begin
      chase.request = local_request(response.local_pdc_id, 32'd0, 1'b1);
      chase.request.tag = next_tag;
      next_tag++;
      chase.earliest = taken;
      chase.chase = 1'b0;
      chase.learn = 1'b0;
      chase.follows = 1'b0;
      queue[record.port].push_front(chase);
      closed_at_once = response.local_pdc_id;
    end

    if (response.result == RESULT_CREATED && record.chase) begin
      chase.request = local_request(response.local_pdc_id, response.base_psn, 1'b0);
      chase.request.tag = next_tag;
      next_tag++;
      chase.earliest = taken;
      chase.chase = 1'b0;
      chase.learn = 1'b0;
      chase.follows = 1'b1;
      queue[record.port].push_front(chase);
    end
  endtask

  task automatic monitor_responses();
    if (cycle <= core_quiet_until)
      return;
    if (rst_n !== 1'b1 || !(ready_seen[0] || ready_seen[1])) begin
      if (rsp_a_valid !== 1'b0 || rsp_b_valid !== 1'b0)
        fail("response valid while the core is in reset or initializing");
      return;
    end
    if (rsp_a_valid === 1'b1 && rsp_b_valid === 1'b1)
      both_lanes_busy++;
    if (rsp_a_valid === 1'b1)
      take(rsp_a_data, cycle + 1);
    if (rsp_b_valid === 1'b1)
      take(rsp_b_data, cycle + 1);
  endtask

  // PORT DRIVERS
  // Inputs change at the falling edge and outputs are read there, so the
  // value seen is the one the next rising edge samples.
  task automatic drive_ports();
    logic ready;
    record_t record;
    for (int port = 0; port < 2; port++) begin
      ready = port == 0 ? req_rx_ready : req_tx_ready;

      if (accepting[port]) begin
        accepting[port] = 1'b0;
        presenting[port] = 1'b0;
      end

      if (!presenting[port]) begin
        if (queue[port].size() > 0 && queue[port][0].earliest <= cycle + 1) begin
          current[port] = queue[port].pop_front();
          presenting[port] = 1'b1;
        end else if (generator[port]) begin
          current[port] = generate_request(port);
          presenting[port] = 1'b1;
        end
      end

      if (port == 0) begin
        req_rx_valid = presenting[port];
        req_rx_data = current[port].request;
      end else begin
        req_tx_valid = presenting[port];
        req_tx_data = current[port].request;
      end

      // Ready during reset and initialization
      if (cycle > core_quiet_until && ready === 1'b1 && !ready_seen[port]) begin
        if (rst_n !== 1'b1) begin
          fail($sformatf("port %0d ready while rst_n is low", port));
        end else begin
          ready_seen[port] = 1'b1;
          ready_rise_cycle = cycle + 1;
          if (cycle - release_cycle < MAP_INIT_CYCLES)
            fail($sformatf("port %0d ready %0d cycles after reset, before the map can be initialized", port,
                           cycle - release_cycle));
        end
      end

      if (watch_stalls && port == 1 && presenting[port] && ready !== 1'b1)
        tx_stall_cycles.push_back(cycle + 1);
      if (flood_on && port == int'(flood_port) && presenting[port] && ready !== 1'b1)
        flood_refusals.push_back(cycle + 1);

      // Acceptance at the next rising edge
      if (presenting[port] && ready === 1'b1) begin
        accepting[port] = 1'b1;
        if (cycle > core_quiet_until && rst_n === 1'b1) begin
          record.request = current[port].request;
          record.port = port[0];
          record.accept = cycle + 1;
          record.chase = current[port].chase;
          record.learn = current[port].learn;
          outstanding[current[port].request.tag] = record;
          accept_cycles[current[port].request.tag] = cycle + 1;
          track_order(record);
          accepted_total++;
          accepted_port[port]++;
          if (current[port].follows) begin
            follow_tags.push_back(current[port].request.tag);
            if (cycle + 1 - current[port].earliest > chase_delay_max)
              chase_delay_max = cycle + 1 - current[port].earliest;
            if (cycle + 1 - current[port].earliest < chase_delay_min)
              chase_delay_min = cycle + 1 - current[port].earliest;
          end
        end
      end
    end
  endtask

  // Requests of one port to one slice are answered in acceptance order. A
  // local ID is followed only while its context is active, because the index
  // of a closing one can be reissued and the map then sends the old ID to
  // the new context's slice.
  function automatic void track_order(record_t record);
    pdc_ref_context target;
    int slice;
    if (record.request.local_id) begin
      target = model.find_id(record.request.pdc_id);
      if (target == null || target.closing)
        return;
      slice = target.location / SETS;
    end else begin
      slice = model.location_of({record.request.fabric_address, record.request.pdc_id}) / SETS;
    end
    in_order[record.port][slice].push_back(record.request.tag);
    order_slice[record.request.tag] = slice;
  endfunction

  function automatic void check_order(record_t record);
    int slice;
    if (!order_slice.exists(record.request.tag))
      return;
    slice = order_slice[record.request.tag];
    order_slice.delete(record.request.tag);
    if (in_order[record.port][slice][0] != record.request.tag)
      fail($sformatf("%s to slice %0d answered ahead of tag %0d accepted earlier on the same port",
                     describe(record.request, record.port), slice, in_order[record.port][slice][0]));
    foreach (in_order[record.port][slice][index])
      if (in_order[record.port][slice][index] == record.request.tag) begin
        in_order[record.port][slice].delete(index);
        break;
      end
  endfunction

  task automatic check_ages();
    int unsigned late[$];
    foreach (outstanding[tag])
      if (cycle - outstanding[tag].accept > ANSWER_LIMIT)
        late.push_back(tag);
    foreach (late[index]) begin
      fail($sformatf("%s accepted %0d has no response", describe(outstanding[late[index]].request,
                                                                 outstanding[late[index]].port),
                     outstanding[late[index]].accept));
      check_order(outstanding[late[index]]);
      outstanding.delete(late[index]);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (judging) begin
      monitor_responses();
      drive_ports();
      if (cycle % 256 == 0)
        check_ages();
    end
  end

  // RING MONITOR
  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    if (ring_judging && ring_cycle > ring_quiet_until && ring_rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        if (!ring_in_flight) begin
          fail($sformatf("ring_out word %04h with no packet in the ring", ring_out_data));
        end else begin
          ring_words.push_back(ring_out_data);
          if (ring_words.size() == 2)
            ring_in_flight = 1'b0;
        end
      end
      if (ring_in_flight && ring_cycle >= ring_busy_from && ring_in_ready === 1'b1)
        fail("ring_in_ready high while a packet is in the ring");
    end
    if (ring_judging && ring_cycle > ring_quiet_until && ring_rst_n === 1'b0 && ring_in_ready !== 1'b0)
      fail("ring_in_ready high during ring reset");
    if (ring_judging && ring_rst_n === 1'b1 && ring_cycle - ring_release_cycle <= RING_WAKE_CYCLES
        && ring_in_ready === 1'b1)
      fail($sformatf("ring_in_ready high %0d ring cycles after ring reset release", ring_cycle - ring_release_cycle));
  end

  // CLOCK STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    @(negedge clk);
    while (queue[0].size() > 0 || queue[1].size() > 0 || presenting[0] || presenting[1]
           || outstanding.num() > 0) begin
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d and %0d queued, %0d outstanding", queue[0].size(),
                       queue[1].size(), outstanding.num()));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_answer(int unsigned tag, output response_t response);
    int waited;
    waited = 0;
    while (!answers.exists(tag)) begin
      waited++;
      if (waited > ANSWER_LIMIT + 1000) begin
        fail($sformatf("tag %0d was never answered", tag));
        response = '0;
        return;
      end
      @(negedge clk);
    end
    response = answers[tag];
  endtask

  task automatic send_wait(bit port, request_t request, output response_t response);
    int unsigned tag;
    tag = send(port, request);
    wait_answer(tag, response);
  endtask

  task automatic expect_result(bit port, request_t request, result_t result, output response_t response);
    send_wait(port, request, response);
    if (response.result != result)
      fail($sformatf("%s: %s where %s was required", describe(request, port), response.result.name(),
                     result.name()));
  endtask

  // SLICE STREAM
  // The port's queue is topped up at every falling edge, so the port offers a
  // request in every cycle until flood_on falls. Key requests only, because a
  // local request can wait for its map read and leave a credit to the other lane.
  task automatic flood();
    int pick;
    while (flood_on) begin
      while (queue[flood_port].size() < 2) begin
        if (flood_probing && flood_count[0]) begin
          probe_tags.push_back(send(flood_port, key_request(flood_probe.key, flood_probe.psn - 32'd1, 1'b0, 1'b0)));
        end else begin
          pick = flood_count % flood_targets.size();
          void'(send(flood_port, key_request(flood_targets[pick].key, flood_targets[pick].psn, 1'b0, 1'b0)));
          flood_targets[pick].psn++;
        end
        flood_count++;
      end
      @(negedge clk);
    end
  endtask

  task automatic start_flood(bit port);
    flood_port = port;
    flood_count = 0;
    flood_probing = 1'b0;
    probe_tags.delete();
    flood_refusals.delete();
    flood_on = 1'b1;
    fork
      flood();
    join_none
  endtask

  // Longest run of cycles in a window without a refusal of the stream. While
  // the slice has no credit the port is refused in most cycles.
  function automatic longint flood_gap(longint from, longint to);
    longint last;
    longint gap;
    last = from;
    gap = 0;
    foreach (flood_refusals[index])
      if (flood_refusals[index] >= from && flood_refusals[index] <= to) begin
        if (flood_refusals[index] - last > gap)
          gap = flood_refusals[index] - last;
        last = flood_refusals[index];
      end
    if (to - last > gap)
      gap = to - last;
    return gap;
  endfunction

  // Puts a request ahead of the ones queued for its port.
  function automatic int unsigned cut_in(bit port, request_t request);
    send_t entry;
    request.tag = next_tag;
    next_tag++;
    entry.request = request;
    entry.earliest = 0;
    entry.chase = 1'b0;
    entry.learn = 1'b0;
    entry.follows = 1'b0;
    queue[port].push_front(entry);
    return request.tag;
  endfunction

  function automatic int empty_location(int slice);
    int location;
    do
      location = slice * SETS + $urandom_range(SETS - 1);
    while (model.occupancy(location) != 0);
    return location;
  endfunction

  // RESETS
  // Bookkeeping for the bench side of a core reset. Requests accepted in the
  // few cycles before the reset reaches the ports are dropped silently.
  function automatic void forget_core_state();
    core_quiet_until = cycle + RESET_ACTS_CYCLES;
    model.core_reset();
    outstanding.delete();
    order_slice.delete();
    for (int port = 0; port < 2; port++)
      for (int slice = 0; slice < SLICES; slice++)
        in_order[port][slice].delete();
    for (int port = 0; port < 2; port++) begin
      queue[port].delete();
      owned[port].delete();
      closing_ids[port].delete();
      generator[port] = 1'b0;
      ready_seen[port] = 1'b0;
    end
  endfunction

  task automatic begin_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    forget_core_state();
  endtask

  task automatic end_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  function automatic void withdraw_requests();
    for (int port = 0; port < 2; port++) begin
      presenting[port] = 1'b0;
      accepting[port] = 1'b0;
    end
  endfunction

  // rst_n is low for exactly the given number of clk cycles.
  task automatic pulse_core_reset(int length);
    begin_core_reset();
    repeat (length - 1) @(negedge clk);
    end_core_reset();
  endtask

  task automatic pulse_ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_epoch++;
    ring_in_flight = 1'b0;
    ring_quiet_until = ring_cycle + 3;
    ring_in_valid = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic wait_ready(int limit = MAP_INIT_CYCLES + 2000);
    int waited;
    waited = 0;
    while (!(ready_seen[0] && ready_seen[1])) begin
      waited++;
      if (waited > limit) begin
        fail("request ports never became ready after reset");
        return;
      end
      @(negedge clk);
    end
  endtask

  // Ring ready must stay low until every node is out of reset: two
  // synchronizer flops, the distribution register and the slice register.
  task automatic wait_ring_ready();
    int waited;
    waited = 0;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1) begin
      waited++;
      if (waited > 64) begin
        fail("ring_in_ready never rose after ring reset");
        return;
      end
      @(negedge ring_clk);
    end
    if (waited < 3)
      fail($sformatf("ring_in_ready rose %0d ring cycles after release, before the nodes left reset", waited));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_quiet_until = RESET_ACTS_CYCLES;
    ring_quiet_until = 3;
    judging = 1'b1;
    ring_judging = 1'b1;
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    wait_ring_ready();
    wait_ready();
  endtask

  // RING ACCESS
  task automatic ring_access(bit write, int node, int address, logic [15:0] data, output int status,
                             output logic [15:0] value);
    ring_header_t header;
    ring_header_t returned;
    int epoch;
    int waited;
    status = STATUS_LOST;
    value = '0;
    epoch = ring_epoch;

    // Header when ready, data on the next cycle
    waited = 0;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1 || ring_rst_n !== 1'b1) begin
      waited++;
      if (waited > RING_LIMIT) begin
        fail("ring_in_ready stayed low");
        return;
      end
      @(negedge ring_clk);
      if (ring_epoch != epoch)
        return;
    end
    header = '0;
    header.write = write;
    header.node = node[2:0];
    header.status = RING_STATUS_NONE;
    header.address = address[7:0];
    ring_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_in_flight = 1'b1;
    ring_busy_from = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data = data;
    if (ring_epoch != epoch) begin
      ring_in_valid = 1'b0;
      return;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Returned packet
    waited = 2;
    while (ring_words.size() < 2) begin
      if (ring_epoch != epoch)
        return;
      waited++;
      if (waited > RING_LIMIT) begin
        fail($sformatf("ring packet to node %0d address %02h did not return", node, address));
        ring_in_flight = 1'b0;
        return;
      end
      @(negedge ring_clk);
    end
    ring_transfer_cycles = waited;
    returned = ring_header_t'(ring_words[0]);
    value = ring_words[1];
    status = int'(returned.status);
    if (returned.write != write || returned.node != node[2:0] || returned.address != address[7:0]
        || returned.reserved != 2'd0)
      fail($sformatf("ring header %04h returned as %04h", header, returned));
    if (!write && status == int'(RING_STATUS_OK))
      value = ring_words[1];
    else if (ring_words[1] != data && status == int'(RING_STATUS_NONE))
      fail($sformatf("unanswered ring packet changed its data word from %04h to %04h", data, ring_words[1]));
  endtask

  // One transfer running beside a reset, with its result left in the
  // background variables.
  task automatic ring_background(bit write, int node, int address, logic [15:0] data);
    background_done = 1'b0;
    ring_access(write, node, address, data, background_status, background_value);
    background_done = 1'b1;
  endtask

  // A write and a read with ring_in_valid held high from the first header to
  // the last data word, so the read header waits at ring_in for ready.
  task automatic ring_write_read_back_to_back(int node, int address, logic [15:0] data);
    ring_header_t header;
    logic [15:0] first[$];
    int waited;

    waited = 0;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1) begin
      waited++;
      if (waited > RING_LIMIT) begin
        fail("ring_in_ready stayed low");
        return;
      end
      @(negedge ring_clk);
    end
    header = '0;
    header.write = 1'b1;
    header.node = node[2:0];
    header.address = address[7:0];
    ring_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_in_flight = 1'b1;
    ring_busy_from = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data = data;

    // Read header presented at once and held
    @(negedge ring_clk);
    header.write = 1'b0;
    ring_in_data = header;
    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      waited++;
      if (waited > RING_LIMIT) begin
        fail("back-to-back ring read was never accepted");
        ring_in_valid = 1'b0;
        return;
      end
      @(negedge ring_clk);
    end
    #1;
    first = ring_words;
    ring_words.delete();
    ring_in_flight = 1'b1;
    ring_busy_from = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data = 16'h0bad;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_words.size() < 2) begin
      waited++;
      if (waited > RING_LIMIT) begin
        fail("back-to-back ring read did not return");
        ring_in_flight = 1'b0;
        return;
      end
      @(negedge ring_clk);
    end
    header = ring_header_t'(first.size() > 0 ? first[0] : 16'd0);
    if (first.size() != 2 || header.status != RING_STATUS_OK || first[1] != data)
      fail($sformatf("back-to-back ring write to node %0d returned %0d words, header %04h", node, first.size(),
                     first.size() > 0 ? first[0] : 16'd0));
    header = ring_header_t'(ring_words[0]);
    if (header.status != RING_STATUS_OK || ring_words[1] != data)
      fail($sformatf("back-to-back ring read of node %0d returned header %04h data %04h, expected %04h", node,
                     ring_words[0], ring_words[1], data));
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] value);
    int status;
    ring_access(1'b0, node, address, 16'd0, status, value);
    if (status != int'(RING_STATUS_OK))
      fail($sformatf("ring read of node %0d address %02h returned status %0d", node, address, status));
  endtask

  task automatic ring_write(int node, int address, logic [15:0] value);
    int status;
    logic [15:0] ignored;
    ring_access(1'b1, node, address, value, status, ignored);
    if (status != int'(RING_STATUS_OK))
      fail($sformatf("ring write of node %0d address %02h returned status %0d", node, address, status));
  endtask

  task automatic ring_expect(int node, int address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(node, address, value);
    if (value != expected)
      fail($sformatf("%s (node %0d address %02h) reads %0d (%04h), expected %0d (%04h)", what, node, address,
                     value, value, expected, expected));
  endtask

  task automatic ring_expect_status(bit write, int node, int address, int expected, string what);
    int status;
    logic [15:0] value;
    ring_access(write, node, address, 16'h5a5a, status, value);
    if (status != expected)
      fail($sformatf("%s: %s of node %0d address %02h returned status %0d, expected %0d", what,
                     write ? "write" : "read", node, address, status, expected));
  endtask

  // Waits for every reclaim to finish, which BOUND_IDS shows by falling to
  // the number of contexts that are not closing.
  task automatic settle_reclaims();
    logic [15:0] bound;
    int expected;
    wait_quiet();
    expected = model.live - model.closing;
    bound = '1;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_read(NODE_TOP, REG_BOUND_IDS, bound);
      if (int'(bound) == expected)
        break;
      wait_cycles(400);
    end
    if (int'(bound) != expected)
      fail($sformatf("BOUND_IDS stays at %0d, expected %0d once every reclaim is done", bound, expected));
    model.settle();
  endtask

  function automatic bit is_stale(logic [15:0] id);
    foreach (stale_ids[index])
      if (stale_ids[index] == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // CONTEXT SET-UP
  task automatic create_contexts(int count, bit learn, ref owned_t created[$]);
    int unsigned tags[$];
    logic [39:0] keys[$];
    response_t response;
    int planned[int];
    int location;
    for (int index = 0; index < count; index++) begin
      do
        location = $urandom_range(LOCATIONS - 1);
      while (model.occupancy(location) + (planned.exists(location) ? planned[location] : 0) >= WAYS);
      planned[location] = planned.exists(location) ? planned[location] + 1 : 1;
      keys.push_back(fresh_key(location));
      tags.push_back(send(index[0], key_request(keys[index], $urandom(), 1'b1, 1'b0), 0, 1'b0, learn));
    end
    foreach (tags[index]) begin
      wait_answer(tags[index], response);
      if (response.result == RESULT_CREATED)
        created.push_back('{key: keys[index], id: response.local_pdc_id, psn: response.base_psn});
      else
        fail($sformatf("set-up create answered %s", response.result.name()));
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    owned_t created[$];
    longint start_cycle;
    longint start_count;
    longint window;
    real rate;

    create_contexts(384, 1'b1, created);
    wait_quiet();

    generator[0] = 1'b1;
    generator[1] = 1'b1;
    wait_cycles(400);
    start_cycle = cycle;
    start_count = accepted_total;
    wait_cycles(4000);
    window = cycle - start_cycle;
    rate = real'(accepted_total - start_count) / real'(window);
    generator[0] = 1'b0;
    generator[1] = 1'b0;
    wait_quiet();

    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("workload: %0d requests accepted in %0d cycles, both response ports busy in %0d cycles",
             accepted_total - start_count, window, both_lanes_busy);
    settle_reclaims();
  endtask

  // LATENCY
  task automatic run_latency();
    int smallest[SLICES];
    int largest[SLICES];
    int overall_largest;
    int overall_smallest;
    response_t response;
    response_t created;
    logic [39:0] key;
    logic [15:0] wrong;
    int unsigned tag;
    int latency;

    for (int slice = 0; slice < SLICES; slice++) begin
      smallest[slice] = 1 << 30;
      largest[slice] = 0;
      key = fresh_key(slice * SETS + $urandom_range(SETS - 1));

      for (int step = 0; step < 7; step++) begin
        case (step)
          0: tag = send(1'b0, key_request(key, 32'hfffffff0 + 32'(slice), 1'b1, 1'b0));
          1: tag = send(1'b1, key_request(key, created.base_psn + 32'd1, 1'b0, 1'b0));
          2: tag = send(1'b0, local_request(created.local_pdc_id, created.base_psn, 1'b0));
          3: tag = send(1'b1, local_request(created.local_pdc_id, created.base_psn + 32'd70, 1'b0));
          4: tag = send(1'b0, key_request(fresh_key(slice * SETS + $urandom_range(SETS - 1)), 32'd5, 1'b0,
                                          1'b0));
          5: begin
            wrong = created.local_pdc_id;
            wrong[15:12] = wrong[15:12] + 4'd3;
            tag = send(1'b1, local_request(wrong, 32'd9, 1'b0));
          end
          default: tag = send(1'b0, key_request(key, created.base_psn, 1'b1, 1'b0));
        endcase
        wait_answer(tag, response);
        if (step == 0)
          created = response;
        if (!answers.exists(tag))
          continue;
        latency = int'(answer_cycle[tag]) - int'(accept_of(tag));
        if (latency < smallest[slice])
          smallest[slice] = latency;
        if (latency > largest[slice])
          largest[slice] = latency;
        if (latency != FIXED_LATENCY)
          fail($sformatf("slice %0d step %0d: latency %0d cycles, the fixed latency is %0d", slice, step,
                         latency, FIXED_LATENCY));
        // Lets the map write of a create land before the next request.
        wait_cycles(12);
      end
    end

    overall_largest = 0;
    overall_smallest = 1 << 30;
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("latency: slice %0d from %0d to %0d cycles", slice, smallest[slice], largest[slice]);
      if (largest[slice] > overall_largest)
        overall_largest = largest[slice];
      if (largest[slice] < overall_smallest)
        overall_smallest = largest[slice];
      if (smallest[slice] < overall_smallest)
        overall_smallest = smallest[slice];
    end
    $display("FIGURE uncontended_latency_cycles %0d", overall_largest);
    $display("FIGURE latency_spread_cycles %0d", overall_largest - overall_smallest);
    if (overall_largest - overall_smallest != 0)
      fail($sformatf("latency spread %0d cycles over the slices", overall_largest - overall_smallest));

    // Both ports in one cycle to two different slices, which share no lane slot
    for (int first = 0; first < SLICES; first++)
      for (int second = 0; second < SLICES; second++) begin
        int unsigned pair[2];
        longint at;
        if (first == second)
          continue;
        at = cycle + 4;
        pair[0] = send(1'b0, key_request(fresh_key(first * SETS + $urandom_range(SETS - 1)), 32'd1, 1'b0, 1'b0), at);
        pair[1] = send(1'b1, key_request(fresh_key(second * SETS + $urandom_range(SETS - 1)), 32'd1, 1'b0, 1'b0),
                       at);
        wait_quiet();
        foreach (pair[side])
          if (!answers.exists(pair[side]) || answer_cycle[pair[side]] - accept_of(pair[side]) != FIXED_LATENCY)
            fail($sformatf("requests to slices %0d and %0d in one cycle: slice %0d answered after %0d cycles", first,
                           second, side == 0 ? first : second,
                           answers.exists(pair[side]) ? answer_cycle[pair[side]] - accept_of(pair[side]) : -1));
      end
  endtask

  function automatic longint accept_of(int unsigned tag);
    return accept_cycles.exists(tag) ? accept_cycles[tag] : 0;
  endfunction

  // BACK TO BACK
  task automatic schedule(bit port, request_t request, longint at);
    void'(send(port, request, at));
  endtask

  // Window edges, across the PSN wrap, ending in a full advance of 64
  task automatic window_edges(int slice);
    logic [39:0] key;
    logic [31:0] base;
    response_t response;
    int unsigned tags[$];
    key = fresh_key(slice * SETS + $urandom_range(SETS - 1));
    expect_result(1'b0, key_request(key, 32'hffff_ffe0, 1'b1, 1'b0), RESULT_CREATED, response);
    base = response.base_psn;
    wait_cycles(20);
    void'(send(1'b0, key_request(key, base + 32'd64, 1'b0, 1'b0)));
    void'(send(1'b0, local_request(response.local_pdc_id, base + 32'd63, 1'b0)));
    void'(send(1'b0, key_request(key, base + 32'h8000_0000, 1'b0, 1'b0)));
    void'(send(1'b0, key_request(key, base + 32'h7fff_ffff, 1'b0, 1'b0)));
    void'(send(1'b0, key_request(key, base - 32'd1, 1'b0, 1'b0)));
    for (int offset = 62; offset >= 1; offset--)
      void'(send(offset[0], offset[1] ? key_request(key, base + 32'(offset), 1'b0, 1'b0)
                                      : local_request(response.local_pdc_id, base + 32'(offset), 1'b0)));
    wait_quiet();

    // Every bit of the window is set once, so each offset repeats as a duplicate
    tags.delete();
    for (int offset = 1; offset <= 63; offset++)
      tags.push_back(send(offset[1], offset[0] ? key_request(key, base + 32'(offset), 1'b0, 1'b0)
                                               : local_request(response.local_pdc_id, base + 32'(offset), 1'b0)));
    wait_quiet();
    foreach (tags[index])
      if (!answers.exists(tags[index]) || answers[tags[index]].result != RESULT_DUPLICATE)
        fail($sformatf("slice %0d: repeated PSN at offset %0d was not answered DUPLICATE", slice, index + 1));

    void'(send(1'b0, key_request(key, base, 1'b0, 1'b0)));
    void'(send(1'b0, key_request(key, base + 32'd64, 1'b0, 1'b0)));
    void'(send(1'b0, key_request(key, base + 32'd63, 1'b0, 1'b0)));
    wait_quiet();
  endtask

  // TURNS AT A BUSY SLICE
  // One port keeps the slice's queue full while the other sends one request
  // at a time. The other slices stay idle, so the slice never holds a response.
  task automatic busy_slice_turns(int slice, bit busy_port);
    owned_t others[$];
    int unsigned tags[$];
    string labels[4] = '{"create", "key update", "local update", "close"};
    longint at;
    longint gap;
    int latency;
    int smallest;
    int largest;

    flood_targets.delete();
    for (int index = 0; index < 3; index++)
      create_one(empty_location(slice), flood_targets);
    for (int index = 0; index < 2; index++)
      create_one(empty_location(slice), others);
    wait_cycles(20);

    // Requests 61 cycles apart, so each waits alone and at either issue phase
    start_flood(busy_port);
    at = cycle + 64;
    tags.push_back(send(~busy_port, key_request(fresh_key(empty_location(slice)), $urandom(), 1'b1, 1'b0), at));
    tags.push_back(send(~busy_port, key_request(others[0].key, others[0].psn, 1'b0, 1'b0), at + 61));
    tags.push_back(send(~busy_port, local_request(others[0].id, others[0].psn + 32'd1, 1'b0), at + 122));
    tags.push_back(send(~busy_port, key_request(others[1].key, 32'd0, 1'b0, 1'b1), at + 183));
    wait_cycles(int'(at - cycle) + 183 + BUSY_LATENCY + 8);
    flood_on = 1'b0;
    wait_quiet();

    smallest = 1 << 30;
    largest = 0;
    foreach (tags[index]) begin
      if (!answers.exists(tags[index]))
        continue;
      latency = int'(answer_cycle[tags[index]] - accept_of(tags[index]));
      if (latency < smallest)
        smallest = latency;
      if (latency > largest)
        largest = latency;
      if (latency > BUSY_LATENCY)
        fail($sformatf("slice %0d kept full by the %s port: %s tag %0d answered after %0d cycles, the bound is %0d",
                       slice, busy_port ? "tx" : "rx", labels[index], tags[index], latency, BUSY_LATENCY));
      gap = flood_gap(accept_of(tags[index]) - 8, accept_of(tags[index]));
      if (gap > 4)
        fail($sformatf("slice %0d: %s port unrefused for %0d cycles before %s tag %0d, so the queue was not full",
                       slice, busy_port ? "tx" : "rx", gap, labels[index], tags[index]));
    end
    $display("back_to_back: slice %0d kept full by the %s port, %s requests answered in %0d to %0d cycles", slice,
             busy_port ? "tx" : "rx", busy_port ? "rx" : "tx", smallest, largest);
    settle_reclaims();
  endtask

  // TURNS UNDER EAST RESPONSES
  // The transmit port keeps slice 0 or 1 full while the receive port sends to
  // the two slices east of it and to the slice itself in turn. Their responses
  // fill both lanes at the slice often enough to hold its own.
  task automatic busy_slice_east(int slice);
    owned_t targets[SLICES][$];
    int unsigned tags[$];
    int order[4];
    int pick;
    int step;
    int latency;
    int largest;
    logic [15:0] holds_before;
    logic [15:0] holds_after;
    longint stop;
    longint answered[$];
    longint gap;

    for (int other = slice; other <= slice + 2; other++) begin
      owned_t created[$];
      for (int index = 0; index < 3; index++)
        create_one(empty_location(other), created);
      targets[other] = created;
    end
    wait_cycles(20);
    ring_read(1 + slice, REG_HOLD_CYCLES, holds_before);

    order = '{slice + 1, slice + 2, slice + 1, slice};
    step = 0;
    stop = cycle + 420;
    while (cycle < stop) begin
      for (int port = 0; port < 2; port++)
        while (queue[port].size() < 2) begin
          int target;
          target = port == 1 ? slice : order[step % 4];
          if (port == 0)
            step++;
          pick = $urandom_range(targets[target].size() - 1);
          if (target == slice)
            tags.push_back(send(port[0], key_request(targets[target][pick].key, targets[target][pick].psn, 1'b0, 1'b0)));
          else
            void'(send(port[0], key_request(targets[target][pick].key, targets[target][pick].psn, 1'b0, 1'b0)));
          targets[target][pick].psn++;
        end
      @(negedge clk);
    end
    wait_quiet();
    ring_read(1 + slice, REG_HOLD_CYCLES, holds_after);

    largest = 0;
    answered.delete();
    foreach (tags[index]) begin
      if (!answers.exists(tags[index]))
        continue;
      answered.push_back(answer_cycle[tags[index]]);
      latency = int'(answer_cycle[tags[index]] - accept_of(tags[index]));
      if (latency > largest)
        largest = latency;
      if (latency > EAST_BUSY_LATENCY)
        fail($sformatf("slice %0d kept full under east responses: tag %0d answered after %0d cycles, the bound is %0d",
                       slice, tags[index], latency, EAST_BUSY_LATENCY));
    end
    if (holds_after == holds_before)
      fail($sformatf("slice %0d held no response under east responses, so the case was not driven", slice));

    // The queue stays full from the first answer to the last
    answered.sort();
    gap = 0;
    for (int index = 1; index < answered.size(); index++)
      if (answered[index] - answered[index - 1] > gap)
        gap = answered[index] - answered[index - 1];
    if (gap > EAST_RESPONSE_GAP)
      fail($sformatf("slice %0d kept full under east responses: %0d cycles between two of its responses, the bound is %0d",
                     slice, gap, EAST_RESPONSE_GAP));
    $display("back_to_back: slice %0d kept full under east responses, %0d hold cycles, answered in at most %0d cycles, %0d apart",
             slice, 16'(holds_after - holds_before), largest, gap);
  endtask

  task automatic run_back_to_back();
    owned_t one[$];
    logic [39:0] keys[4];
    logic [31:0] base;
    longint at;
    int location;
    int unsigned tags[$];
    int creates;

    for (int gap = 1; gap <= 6; gap++) begin
      // One context, alternating key and local addressing
      one.delete();
      create_contexts(1, 1'b0, one);
      wait_cycles(20);
      base = one[0].psn;
      at = cycle + 4;
      schedule(1'b0, key_request(one[0].key, base + 32'd1, 1'b0, 1'b0), at);
      schedule(1'b0, local_request(one[0].id, base, 1'b0), at + gap);
      schedule(1'b0, key_request(one[0].key, base, 1'b0, 1'b0), at + 2 * gap);
      schedule(1'b0, local_request(one[0].id, base + 32'd2, 1'b0), at + 3 * gap);
      schedule(1'b0, key_request(one[0].key, base + 32'd3, 1'b0, 1'b0), at + 4 * gap);
      schedule(1'b0, local_request(one[0].id, base + 32'd70, 1'b0), at + 5 * gap);
      schedule(1'b0, local_request(one[0].id, base + 32'd4, 1'b1), at + 6 * gap);
      schedule(1'b0, key_request(one[0].key, base + 32'd5, 1'b0, 1'b0), at + 7 * gap);
      wait_quiet();

      // The same new peer twice: one create, then a hit
      keys[0] = fresh_key(-1);
      at = cycle + 4;
      tags.delete();
      tags.push_back(send(1'b0, key_request(keys[0], 32'h7fff_ffff, 1'b1, 1'b0), at));
      tags.push_back(send(1'b0, key_request(keys[0], gap[0] ? 32'h7fff_ffff : 32'h8000_0000, 1'b1, 1'b0),
                          at + gap));
      tags.push_back(send(1'b0, key_request(keys[0], 32'h8000_0001, 1'b1, 1'b0), at + 2 * gap));
      wait_quiet();
      creates = 0;
      foreach (tags[index])
        if (answers.exists(tags[index]) && answers[tags[index]].result == RESULT_CREATED)
          creates++;
      if (creates != 1 || !answers.exists(tags[0]) || answers[tags[0]].result != RESULT_CREATED)
        fail($sformatf("gap %0d: three first packets of one peer gave %0d creates", gap, creates));
      else if (answers.exists(tags[2]) && answers[tags[2]].base_psn != (gap[0] ? 32'h8000_0000 : 32'h8000_0002))
        fail($sformatf("gap %0d: first packets of one peer lost an update, base %08h", gap,
                       answers[tags[2]].base_psn));

      // One set, different peers
      location = $urandom_range(LOCATIONS - 1);
      for (int index = 0; index < 4; index++)
        keys[index] = fresh_key(location);
      at = cycle + 4;
      for (int index = 0; index < WAYS - 1; index++)
        schedule(1'b1, key_request(keys[index], 32'(index * 100), 1'b1, 1'b0), at + index * gap);
      at = at + (WAYS - 1) * gap;
      for (int round = 0; round < 6; round++)
        schedule(1'b1, key_request(keys[round % (WAYS - 1)], 32'(101 * (round % (WAYS - 1)) + round / (WAYS - 1)),
                                   1'b0, 1'b0), at + round * gap);
      at = at + 6 * gap;
      schedule(1'b1, key_request(keys[0], 32'd0, 1'b0, 1'b1), at);
      schedule(1'b1, key_request(keys[WAYS - 1], 32'd300, 1'b1, 1'b0), at + gap);
      schedule(1'b1, key_request(keys[0], 32'd77, 1'b1, 1'b0), at + 2 * gap);
      schedule(1'b1, key_request(keys[1], 32'd102, 1'b0, 1'b0), at + 3 * gap);
      wait_quiet();
      settle_reclaims();
    end
    for (int slice = 0; slice < SLICES; slice++)
      window_edges(slice);
    for (int slice = 0; slice < SLICES; slice++)
      for (int busy = 0; busy < 2; busy++)
        busy_slice_turns(slice, busy[0]);
    for (int slice = 0; slice < 2; slice++)
      busy_slice_east(slice);
  endtask

  // RECLAIM UNDER TRANSMIT LOAD
  // The transmit port sends key updates to slices 0 and 1 in every cycle, so
  // nothing but a free-way command can refuse it. Three closes on the receive
  // port empty ways of full sets in slices 2 and 3.
  task automatic reclaim_under_load();
    owned_t busy[$];
    owned_t full_sets[2][$];
    owned_t one[$];
    logic [31:0] psn[16];
    logic [15:0] bound_before;
    logic [15:0] bound_after;
    int unsigned creates[2];
    longint at;
    longint close_at;
    longint last_stall;
    int stalls;
    int location;

    for (int slice = 0; slice < 2; slice++)
      for (int index = 0; index < 8; index++) begin
        one.delete();
        create_one(slice * SETS + $urandom_range(SETS - 1), one);
        busy.push_back(one[0]);
      end
    for (int half = 0; half < 2; half++) begin
      do
        location = (2 + half) * SETS + $urandom_range(SETS - 1);
      while (model.occupancy(location) != 0);
      for (int way = 0; way < WAYS; way++) begin
        create_one(location, one);
        full_sets[half].push_back(one[one.size() - 1]);
      end
      one.delete();
    end
    wait_quiet();
    foreach (busy[index])
      psn[index] = busy[index].psn;
    ring_read(NODE_TOP, REG_BOUND_IDS, bound_before);

    // Saturated transmit port, slices 0 and 1 in turn
    at = cycle + 4;
    tx_stall_cycles.delete();
    watch_stalls = 1'b1;
    for (int step = 0; step < 260; step++) begin
      int pick;
      pick = (step % 2) * 8 + (step / 2) % 8;
      schedule(1'b1, key_request(busy[pick].key, psn[pick], 1'b0, 1'b0), at + step);
      psn[pick]++;
    end

    // Three closes, then a create in each emptied set
    close_at = at + 20;
    schedule(1'b0, key_request(full_sets[0][1].key, 32'd0, 1'b0, 1'b1), close_at);
    schedule(1'b0, key_request(full_sets[1][2].key, 32'd0, 1'b0, 1'b1), close_at + 1);
    schedule(1'b0, key_request(full_sets[0][3].key, 32'd0, 1'b0, 1'b1), close_at + 2);
    for (int half = 0; half < 2; half++)
      creates[half] = send(1'b0, key_request(fresh_key(model.location_of(full_sets[half][0].key)), 32'd500,
                                             1'b1, 1'b0), close_at + RECLAIM_BOUND + half);
    wait_quiet();
    watch_stalls = 1'b0;

    for (int half = 0; half < 2; half++)
      if (!answers.exists(creates[half]) || answers[creates[half]].result != RESULT_CREATED)
        fail($sformatf("create %0d cycles after a close in a full set of slice %0d answered %s", RECLAIM_BOUND,
                       2 + half, answers.exists(creates[half]) ? answers[creates[half]].result.name() : "nothing"));
    ring_read(NODE_TOP, REG_BOUND_IDS, bound_after);
    if (bound_after != bound_before - 16'd1)
      fail($sformatf("BOUND_IDS reads %0d after three reclaims and two creates, %0d before", bound_after,
                     bound_before));

    // Each command waits out its own limit before it refuses the port
    stalls = 0;
    last_stall = -1000;
    foreach (tx_stall_cycles[index]) begin
      if (index == 0 || tx_stall_cycles[index] != tx_stall_cycles[index - 1] + 1) begin
        stalls++;
        if (tx_stall_cycles[index] - last_stall < COMMAND_WAIT)
          fail($sformatf("transmit port refused at cycles %0d and %0d, within one command wait", last_stall,
                         tx_stall_cycles[index]));
      end
      last_stall = tx_stall_cycles[index];
    end
    $display("close_race: %0d transmit stalls under load, at cycles %0d to %0d after the first close", stalls,
             stalls > 0 ? tx_stall_cycles[0] - close_at : 0,
             stalls > 0 ? tx_stall_cycles[tx_stall_cycles.size() - 1] - close_at : 0);
    settle_reclaims();
  endtask

  // RECLAIM UNDER RECEIVE LOAD
  // The receive port keeps the slice's queue full and asks for one peer of a
  // full set in every other request, then closes it. The slice answers in
  // issue order, completions included, so a CLOSING answered after the bound
  // came from a lookup ahead of a late free. A create cut in at the bound must
  // find the freed way.
  task automatic reclaim_under_receive_load(int slice);
    owned_t full_set[$];
    response_t response;
    int unsigned close_tag;
    int unsigned create_tag;
    int unsigned tag;
    longint notice;
    longint last_closing;
    longint first_gone;
    longint gap;
    int location;

    flood_targets.delete();
    for (int index = 0; index < 3; index++)
      create_one(empty_location(slice), flood_targets);
    location = empty_location(slice);
    for (int way = 0; way < WAYS; way++)
      create_one(location, full_set);
    wait_cycles(20);

    // Close once the queue is full
    start_flood(1'b0);
    flood_probe = full_set[1];
    flood_probing = 1'b1;
    wait_cycles(64);
    close_tag = cut_in(1'b0, key_request(full_set[1].key, 32'd0, 1'b0, 1'b1));
    wait_answer(close_tag, response);
    notice = answer_cycle[close_tag];
    if (response.result != RESULT_CLOSE_NOTICE)
      fail($sformatf("slice %0d: close of ID %04h under a receive stream answered %s", slice, full_set[1].id,
                     response.result.name()));
    while (cycle + 1 < notice + BUSY_RECLAIM_BOUND)
      @(negedge clk);
    create_tag = cut_in(1'b0, key_request(fresh_key(location), 32'd900, 1'b1, 1'b0));
    wait_cycles(48);
    flood_on = 1'b0;
    wait_quiet();

    if (!answers.exists(create_tag) || answers[create_tag].result != RESULT_CREATED)
      fail($sformatf("slice %0d kept full by the rx port: create %0d cycles after a notice in its set answered %s",
                     slice, accept_of(create_tag) - notice,
                     answers.exists(create_tag) ? answers[create_tag].result.name() : "nothing"));
    last_closing = -1;
    first_gone = -1;
    foreach (probe_tags[index]) begin
      tag = probe_tags[index];
      if (!answers.exists(tag))
        continue;
      if (answers[tag].result == RESULT_CLOSING)
        last_closing = answer_cycle[tag] - notice;
      else if (answers[tag].result == RESULT_NO_CONTEXT && first_gone < 0)
        first_gone = answer_cycle[tag] - notice;
    end
    if (last_closing >= BUSY_RECLAIM_BOUND)
      fail($sformatf("slice %0d kept full by the rx port: CLOSING %0d cycles after the notice, the bound is %0d",
                     slice, last_closing, BUSY_RECLAIM_BOUND));
    gap = flood_gap(notice, accept_of(create_tag));
    if (gap > 4)
      fail($sformatf("slice %0d: rx port unrefused for %0d cycles before the create, so the queue was not full", slice,
                     gap));
    $display("close_race: slice %0d kept full, closed peer CLOSING to %0d and NO_CONTEXT from %0d cycles after notice",
             slice, last_closing, first_gone);
    settle_reclaims();
  endtask

  task automatic create_one(int location, ref owned_t created[$]);
    logic [39:0] key;
    response_t response;
    key = fresh_key(location);
    expect_result(location[0], key_request(key, $urandom(), 1'b1, 1'b0), RESULT_CREATED, response);
    created.push_back('{key: key, id: response.local_pdc_id, psn: response.base_psn});
  endtask

  // CLOSE RACES
  task automatic run_close_race();
    owned_t contexts[$];
    owned_t fresh[$];
    logic [15:0] closed_ids[$];
    int unsigned pair_tags[$];
    longint at;
    int closings;
    int earlier_notices;
    int notices;
    int reused;
    int count;

    reclaim_under_load();
    for (int slice = 0; slice < SLICES; slice++)
      reclaim_under_receive_load(slice);
    earlier_notices = 0;
    foreach (answers[tag])
      if (answers[tag].result == RESULT_CLOSE_NOTICE)
        earlier_notices++;
    ring_write(NODE_TOP, REG_RECLAIMED, 16'd0);
    create_contexts(64, 1'b0, contexts);
    wait_cycles(20);

    // Duplicate closes from one port, by key and by local ID
    at = cycle + 4;
    for (int pair = 0; pair < 8; pair++) begin
      schedule(1'b0, key_request(contexts[pair].key, 32'd0, 1'b0, 1'b1), at + 4 * pair);
      if (pair[0])
        schedule(1'b0, local_request(contexts[pair].id, 32'd0, 1'b1), at + 4 * pair + 1);
      else
        schedule(1'b0, key_request(contexts[pair].key, 32'd0, 1'b1, 1'b1), at + 4 * pair + 1);
    end

    // Closes of one context from both ports, same cycle and one apart
    for (int pair = 0; pair < 8; pair++) begin
      schedule(1'b0, local_request(contexts[8 + pair].id, 32'd0, 1'b1), at + 4 * pair + 2);
      schedule(1'b1, key_request(contexts[8 + pair].key, 32'd0, 1'b0, 1'b1), at + 4 * pair + 2 + (pair % 3));
    end
    wait_quiet();

    // Key close on receive and local close on transmit, back to back
    at = cycle + 4;
    pair_tags.delete();
    for (int pair = 0; pair < 8; pair++) begin
      pair_tags.push_back(send(1'b0, key_request(contexts[32 + pair].key, 32'd0, 1'b0, 1'b1), at + 4 * pair));
      pair_tags.push_back(send(1'b1, local_request(contexts[32 + pair].id, 32'd0, 1'b1), at + 4 * pair + pair % 3));
    end
    wait_quiet();
    for (int pair = 0; pair < 8; pair++) begin
      notices = 0;
      closings = 0;
      for (int side = 0; side < 2; side++)
        if (answers.exists(pair_tags[2 * pair + side]))
          case (answers[pair_tags[2 * pair + side]].result)
            RESULT_CLOSE_NOTICE: notices++;
            RESULT_CLOSING:      closings++;
            default: ;
          endcase
      if (notices != 1 || closings != 1)
        fail($sformatf("two closes of ID %04h gave %0d CLOSE_NOTICE and %0d CLOSING", contexts[32 + pair].id,
                       notices, closings));
    end

    // Retransmitted closes while the reclaims run, and again after them
    for (int pass = 0; pass < 2; pass++) begin
      at = cycle + 4;
      for (int index = 0; index < 16; index++)
        if (index[0])
          schedule(index[1], local_request(contexts[index].id, 32'd0, 1'b1), at + index);
        else
          schedule(index[1], key_request(contexts[index].key, 32'd0, 1'b0, 1'b1), at + index);
      wait_quiet();
      if (pass == 0)
        settle_reclaims();
    end
    for (int index = 0; index < 16; index++)
      closed_ids.push_back(contexts[index].id);

    // A create racing a close of the same peer takes a new way
    for (int index = 16; index < 32; index++) begin
      at = cycle + 4;
      schedule(index[0], key_request(contexts[index].key, 32'd1, 1'b0, 1'b1), at);
      schedule(index[1] ^ index[0], key_request(contexts[index].key, 32'h4000, 1'b1, 1'b0), at + (index % 5));
      schedule(index[0], key_request(contexts[index].key, 32'h4001, 1'b0, 1'b0), at + 8);
      schedule(index[0], local_request(contexts[index].id, 32'd2, 1'b0), at + 9);
      schedule(index[0], key_request(contexts[index].key, 32'd3, 1'b0, 1'b1), at + 12);
      wait_cycles(6);
    end
    wait_quiet();
    settle_reclaims();
    for (int index = 16; index < 40; index++)
      closed_ids.push_back(contexts[index].id);

    // Close everything left, then every old ID must read stale. A racing
    // create can land after its peer's last close, so the list comes from
    // the model.
    at = cycle + 4;
    count = 0;
    foreach (model.by_index[slot]) begin
      schedule(count[0], local_request(model.by_index[slot].id, 32'd0, 1'b1), at + count);
      closed_ids.push_back(model.by_index[slot].id);
      count++;
    end
    wait_quiet();
    settle_reclaims();
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'd0, "BOUND_IDS with every context closed");
    ring_expect(NODE_TOP, REG_FREE_QUEUE, 16'(FREE_QUEUE_DEPTH), "FREE_QUEUE with every context closed");
    notices = -earlier_notices;
    foreach (answers[tag])
      if (answers[tag].result == RESULT_CLOSE_NOTICE)
        notices++;
    ring_expect(NODE_TOP, REG_RECLAIMED, 16'(notices), "RECLAIMED after every close notice");

    // New contexts may reuse indices, always with a newer generation
    create_contexts(256, 1'b0, fresh);
    reused = 0;
    foreach (fresh[index])
      foreach (closed_ids[old])
        if (fresh[index].id[11:0] == closed_ids[old][11:0])
          reused++;
    $display("close_race: %0d of 256 new IDs reuse an index of a closed context", reused);
    foreach (closed_ids[index])
      void'(send(index[0], local_request(closed_ids[index], 32'd0, 1'b0)));
    wait_quiet();
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'(model.live), "BOUND_IDS after the new creates");
    lookup_closing_pair();
  endtask

  // TWO CLOSING WAYS OF ONE PEER
  // Another peer takes way 0, so the peer under test is closed in way 1 and
  // again in way 2, and a later key request finds two closing ways above way
  // 0. The two bases share no bit, so an answer that merges both contexts
  // shows up in the base.
  task automatic lookup_closing_pair();
    logic [39:0] key;
    response_t response;
    response_t first;
    response_t second;
    int unsigned tags[$];
    result_t expected[5] = '{RESULT_CLOSE_NOTICE, RESULT_CREATED, RESULT_CLOSE_NOTICE, RESULT_CLOSING, RESULT_CLOSING};
    longint at;
    int location;

    for (int slice = 0; slice < SLICES; slice++) begin
      do
        location = slice * SETS + $urandom_range(SETS - 1);
      while (model.occupancy(location) != 0);
      expect_result(slice[0], key_request(fresh_key(location), 32'h0000_00ff, 1'b1, 1'b0), RESULT_CREATED, response);
      key = fresh_key(location);
      expect_result(slice[0], key_request(key, 32'h0000_00ff, 1'b1, 1'b0), RESULT_CREATED, first);
      wait_cycles(12);

      // The first reclaim cannot free way 1 before the last request has looked up
      at = cycle + 4;
      tags.delete();
      tags.push_back(send(slice[0], key_request(key, 32'd0, 1'b0, 1'b1), at));
      tags.push_back(send(slice[0], key_request(key, 32'h0000_01ff, 1'b1, 1'b0), at + 2));
      tags.push_back(send(slice[0], key_request(key, 32'd0, 1'b0, 1'b1), at + 4));
      tags.push_back(send(slice[0], key_request(key, 32'h0000_0300, 1'b0, 1'b0), at + 6));
      tags.push_back(send(slice[0], key_request(key, 32'd0, 1'b0, 1'b1), at + 8));
      wait_quiet();

      second = '0;
      foreach (tags[index])
        if (!answers.exists(tags[index]) || answers[tags[index]].result != expected[index])
          fail($sformatf("slice %0d, two closing ways of one peer: request %0d answered %s, expected %s", slice, index,
                         answers.exists(tags[index]) ? answers[tags[index]].result.name() : "nothing",
                         expected[index].name()));
      if (answers.exists(tags[1]))
        second = answers[tags[1]];
      for (int index = 3; index < 5; index++) begin
        if (!answers.exists(tags[index]))
          continue;
        response = answers[tags[index]];
        if (!(response.local_pdc_id == first.local_pdc_id && response.base_psn == first.base_psn)
            && !(response.local_pdc_id == second.local_pdc_id && response.base_psn == second.base_psn))
          fail($sformatf("slice %0d: CLOSING with two closing ways gives ID %04h base %08h, not one context's", slice,
                         response.local_pdc_id, response.base_psn));
      end
      settle_reclaims();
    end
  endtask

  // FULL CACHE
  task automatic fill_every_set(ref owned_t created[$]);
    int unsigned tags[$];
    logic [39:0] keys[$];
    int count;
    for (int index = 0; index < IDS; index++)
      model.issued[index] = 1'b0;
    for (int way = 0; way < WAYS; way++)
      for (int location = 0; location < LOCATIONS; location++) begin
        keys.push_back(fresh_key(location));
        tags.push_back(send(location[0], key_request(keys[keys.size() - 1], $urandom(), 1'b1, 1'b0)));
      end
    wait_quiet(40000);
    foreach (tags[index])
      if (answers.exists(tags[index]) && answers[tags[index]].result == RESULT_CREATED)
        created.push_back('{key: keys[index], id: answers[tags[index]].local_pdc_id,
                            psn: answers[tags[index]].base_psn});
    if (created.size() != WAYS * LOCATIONS)
      fail($sformatf("%0d of %0d creates into an empty cache succeeded", created.size(), WAYS * LOCATIONS));
    count = 0;
    foreach (model.issued[index])
      if (model.issued[index])
        count++;
    $display("full: %0d contexts, %0d distinct ID indices", created.size(), count);
    if (WAYS * LOCATIONS == IDS && count != IDS)
      fail($sformatf("only %0d of %0d ID indices were used to fill the cache", count, IDS));
  endtask

  // WINDOW BITS IN EVERY WAY
  // One set per slice, with one context in each way. Every PSN offset bit is
  // taken as 0 and as 1, and pairs of offsets that differ in one bit (0x2A
  // and 0x3A, 0x15 and 0x05) are both accepted, so an update that lands on
  // the wrong bit shows as a DUPLICATE or as a wrong advance.
  typedef struct packed {
    logic [31:0] psn;                   // from the base at creation
    result_t     result;
    logic [6:0]  advance;
    logic [31:0] base;                  // from the base at creation, after the update
  } window_step_t;

  localparam window_step_t WINDOW_STEPS[16] = '{
    '{32'h2a, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h15, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h3a, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h05, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h2a, RESULT_DUPLICATE,     7'd0, 32'd0},
    '{32'h3f, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h40, RESULT_OUT_OF_WINDOW, 7'd0, 32'd0},
    '{32'h02, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h03, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h04, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h01, RESULT_ACCEPTED,      7'd0, 32'd0},
    '{32'h00, RESULT_ACCEPTED,      7'd6, 32'd6},
    '{32'h05, RESULT_DUPLICATE,     7'd0, 32'd6},
    '{32'h46, RESULT_OUT_OF_WINDOW, 7'd0, 32'd6},
    '{32'h45, RESULT_ACCEPTED,      7'd0, 32'd6},
    '{32'h06, RESULT_ACCEPTED,      7'd1, 32'd7}
  };

  // The cache was filled from empty, so the model holds a set's contexts in
  // way order. Each context keeps to one port to fix its order, and the
  // steps alternate between key and local requests.
  task automatic window_bits_each_way();
    pdc_ref_context target;
    logic [31:0] base[SLICES][WAYS];
    int unsigned tags[SLICES][WAYS][16];
    int location[SLICES];
    window_step_t step;
    response_t response;
    request_t request;
    int index;
    int slice;
    int way;

    for (slice = 0; slice < SLICES; slice++) begin
      location[slice] = slice * SETS + $urandom_range(SETS - 1);
      if (model.occupancy(location[slice]) != WAYS)
        fail($sformatf("set %0d holds %0d contexts after the fill", location[slice], model.occupancy(location[slice])));
    end

    // One flat loop over 256 items, because Verilator unrolls the nested form
    // into about 50,000 lines of C++ and slows the bench build.
    for (int item = 0; item < 16 * SLICES * WAYS; item++) begin
      index = item / (SLICES * WAYS);
      slice = item / WAYS % SLICES;
      way = item % WAYS;
      target = model.sets[location[slice]][way];
      if (index == 0)
        base[slice][way] = target.base;
      if (index[0])
        request = local_request(target.id, base[slice][way] + WINDOW_STEPS[index].psn, 1'b0);
      else
        request = key_request(target.key, base[slice][way] + WINDOW_STEPS[index].psn, 1'b0, 1'b0);
      tags[slice][way][index] = send(way[0], request);
    end
    wait_quiet();

    for (int item = 0; item < 16 * SLICES * WAYS; item++) begin
      index = item / (SLICES * WAYS);
      slice = item / WAYS % SLICES;
      way = item % WAYS;
      step = WINDOW_STEPS[index];
      if (!answers.exists(tags[slice][way][index])) begin
        fail($sformatf("slice %0d way %0d: window step %0d was not answered", slice, way, index));
        continue;
      end
      response = answers[tags[slice][way][index]];
      if (response.result != step.result || response.advance != step.advance
          || response.base_psn != base[slice][way] + step.base)
        fail($sformatf("slice %0d way %0d: PSN base+%02h gives %s base+%0d advance %0d, expected %s base+%0d advance %0d",
                       slice, way, step.psn, response.result.name(), response.base_psn - base[slice][way],
                       response.advance, step.result.name(), step.base, step.advance));
    end
  endtask

  task automatic run_full();
    owned_t created[$];
    owned_t victim;
    logic [39:0] key;
    response_t response;
    int unsigned tag;
    int pick;

    fill_every_set(created);
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'(WAYS * LOCATIONS), "BOUND_IDS with every way in use");
    if (WAYS * LOCATIONS == IDS)
      ring_expect(NODE_TOP, REG_FREE_QUEUE, 16'd0, "FREE_QUEUE with every ID bound");

    window_bits_each_way();

    // New peers and repeated first packets on both ports
    for (int index = 0; index < 800; index++) begin
      pick = $urandom_range(created.size() - 1);
      if (index % 3 == 0)
        void'(send(index[0], key_request(created[pick].key, created[pick].psn - 32'd1, 1'b1, 1'b0)));
      else
        void'(send(index[0], key_request(fresh_key(-1), $urandom(), 1'b1, 1'b0)));
    end
    wait_quiet();

    // Every ID bound: a new peer is refused at once, then one close frees one index
    if (WAYS * LOCATIONS == IDS) begin
      tag = send(1'b0, key_request(fresh_key(-1), 32'd3, 1'b1, 1'b0));
      wait_answer(tag, response);
      if (response.result != RESULT_NACK_RESOURCE || answer_cycle[tag] - accept_of(tag) != FIXED_LATENCY)
        fail($sformatf("first packet with every ID bound: %s after %0d cycles", response.result.name(),
                       answer_cycle[tag] - accept_of(tag)));
      pick = $urandom_range(created.size() - 1);
      victim = created[pick];
      expect_result(1'b1, local_request(victim.id, 32'd0, 1'b1), RESULT_CLOSE_NOTICE, response);
      settle_reclaims();
      ring_expect(NODE_TOP, REG_BOUND_IDS, 16'(IDS - 1), "BOUND_IDS after one close in a full cache");
      expect_result(1'b0, local_request(victim.id, 32'd1, 1'b0), RESULT_STALE, response);
      key = fresh_key(model.location_of(victim.key));
      expect_result(1'b1, key_request(key, 32'd40, 1'b1, 1'b0), RESULT_CREATED, response);
      if (response.local_pdc_id != {victim.id[15:12] + 4'd1, victim.id[11:0]})
        fail($sformatf("the only free index after closing ID %04h was issued as %04h", victim.id,
                       response.local_pdc_id));
      created[pick] = '{key: key, id: response.local_pdc_id, psn: response.base_psn};
      expect_result(1'b0, local_request(victim.id, 32'd2, 1'b0), RESULT_STALE, response);
    end

    // Close everything, then refill the whole cache
    foreach (created[index])
      if (index[1])
        void'(send(index[0], local_request(created[index].id, 32'd0, 1'b1)));
      else
        void'(send(index[0], key_request(created[index].key, 32'd0, 1'b0, 1'b1)));
    wait_quiet(40000);
    settle_reclaims();
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'd0, "BOUND_IDS with every context closed");
    created.delete();
    fill_every_set(created);
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'(WAYS * LOCATIONS), "BOUND_IDS after the refill");
  endtask

  // STALE IDS UNDER LOAD
  task automatic run_stale_load();
    owned_t created[$];
    longint busy_before;

    create_contexts(192, 1'b1, created);
    wait_quiet();
    for (int index = 0; index < 48; index++) begin
      void'(send(index[0], local_request(created[index].id, 32'd0, 1'b1)));
      stale_ids.push_back(created[index].id);
    end
    for (int port = 0; port < 2; port++)
      for (int index = owned[port].size() - 1; index >= 0; index--)
        if (is_stale(owned[port][index].id))
          owned[port].delete(index);
    wait_quiet();
    settle_reclaims();

    // Never-issued and long-dead IDs
    for (int index = 0; index < 32; index++)
      stale_ids.push_back(16'($urandom()));

    mix_new = 3;
    mix_close = 5;
    mix_stale = 25;
    mix_wrong_generation = 10;
    mix_closing = 15;
    mix_local = 20;
    busy_before = both_lanes_busy;
    ring_write(SLICES, REG_HOLD_CYCLES, 16'd0);
    generator[0] = 1'b1;
    generator[1] = 1'b1;
    wait_cycles(1500);
    generator[0] = 1'b0;
    generator[1] = 1'b0;
    wait_quiet();
    $display("stale_load: both response ports busy in %0d of 1500 cycles", both_lanes_busy - busy_before);
    if (both_lanes_busy - busy_before < 300)
      fail("the load did not keep both response ports busy");
    ring_expect(SLICES, REG_HOLD_CYCLES, 16'd0, "HOLD_CYCLES of the last slice, which has no traffic from the east");
    settle_reclaims();
  endtask

  // MAP RACE
  task automatic run_map_race();
    response_t response;
    logic [15:0] old_id;
    int unsigned tag;
    bit reissued;
    longint at;
    int rotate;
    int stale_before;
    for (int round = 0; round < 8; round++) begin
      at = cycle + 6;
      rotate = round % SLICES;
      for (int step = 0; step < 4; step++) begin
        void'(send(1'b0, key_request(fresh_key(((rotate + 2 * (step % 2)) % SLICES) * SETS
                                               + $urandom_range(SETS - 1)), $urandom(), 1'b1, 1'b0),
                   at + step, 1'b1));
        void'(send(1'b1, key_request(fresh_key(((rotate + 1 + 2 * (step % 2)) % SLICES) * SETS
                                               + $urandom_range(SETS - 1)), $urandom(), 1'b1, 1'b0),
                   at + step, 1'b1));
      end
      wait_quiet();
      wait_cycles(8);
    end
    stale_before = 0;
    foreach (answers[tag])
      if (answers[tag].result == RESULT_STALE)
        stale_before++;
    if (stale_before != 0)
      fail($sformatf("%0d local requests right behind their create read STALE", stale_before));

    // Eight first packets queued from both ports, one closed as soon as it is created
    at = cycle + 6;
    for (int step = 0; step < 4; step++)
      for (int port = 0; port < 2; port++) begin
        tag = send(port[0], key_request(fresh_key(-1), $urandom(), 1'b1, 1'b0), at + step, step != 0 || port != 0);
        if (step == 0 && port == 0)
          close_after_tag = tag;
      end
    wait_quiet();
    settle_reclaims();
    old_id = closed_at_once;
    expect_result(1'b1, local_request(old_id, 32'd1, 1'b0), RESULT_STALE, response);

    // Creates until the index comes back, which must carry a newer generation
    reissued = 1'b0;
    for (int index = 0; index < 96 && !reissued; index++) begin
      tag = send(index[0], key_request(fresh_key(-1), $urandom(), 1'b1, 1'b0), 0, 1'b1);
      wait_answer(tag, response);
      if (response.result == RESULT_CREATED && response.local_pdc_id[11:0] == old_id[11:0]) begin
        reissued = 1'b1;
        if (response.local_pdc_id[15:12] != old_id[15:12] + 4'd1)
          fail($sformatf("index of closed ID %04h reissued as %04h", old_id, response.local_pdc_id));
      end
    end
    wait_quiet();
    expect_result(1'b0, local_request(old_id, 32'd2, 1'b1), RESULT_STALE, response);
    foreach (follow_tags[index])
      if (!answers.exists(follow_tags[index]) || answers[follow_tags[index]].result != RESULT_ACCEPTED)
        fail($sformatf("local update with a new ID right behind its CREATED (tag %0d) was not ACCEPTED",
                       follow_tags[index]));
    $display("map_race: closed ID %04h %s", old_id, reissued ? "reissued with the next generation"
                                                               : "not reissued within 96 creates");
    $display("map_race: local requests accepted %0d to %0d cycles after their CREATED was taken",
             chase_delay_min, chase_delay_max);
  endtask

  // ID SUPPLY
  task automatic run_id_supply();
    int per_set[LOCATIONS];
    int location;
    int nacks;
    logic [39:0] key;
    longint start_cycle;
    foreach (per_set[index])
      per_set[index] = 0;
    for (int index = 0; index < 800; index++) begin
      do
        location = $urandom_range(LOCATIONS - 1);
      while (per_set[location] >= WAYS);
      per_set[location]++;
      key = fresh_key(location);
      void'(send(index[0], key_request(key, $urandom(), 1'b1, 1'b0)));
    end
    start_cycle = cycle;
    wait_quiet();
    nacks = 0;
    foreach (answers[tag])
      if (answers[tag].result == RESULT_NACK_RESOURCE)
        nacks++;
    $display("id_supply: 800 creates answered in %0d cycles, %0d NACK_RESOURCE", cycle - start_cycle, nacks);
    if (nacks != 0)
      fail($sformatf("%0d NACK_RESOURCE while ways and IDs were free", nacks));
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'd800, "BOUND_IDS after 800 creates");
    wait_cycles(100);
    ring_expect(NODE_TOP, REG_FREE_QUEUE, 16'(FREE_QUEUE_DEPTH), "FREE_QUEUE once refilled");
  endtask

  // RING REGISTERS
  function automatic logic [15:0] pattern(int node, int address);
    return 16'ha5c3 ^ 16'(node << 12) ^ 16'(address * 16'h0111);
  endfunction

  task automatic run_ring();
    owned_t kept[$];
    owned_t per_slice[$];
    logic [39:0] key;
    response_t response;
    int registers;
    int rx_sent;
    int tx_sent;
    int location;
    logic [15:0] value;
    longint at;
    bit port;

    // Identity and state after initialization
    ring_expect(NODE_TOP, REG_IDENT, {12'hdc0, 4'(WAYS)}, "IDENT");
    ring_read(NODE_TOP, REG_STATUS, value);
    if (!value[0])
      fail("STATUS shows initialization not done");
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'd0, "BOUND_IDS after reset");
    ring_expect(NODE_TOP, REG_FREE_QUEUE, 16'(FREE_QUEUE_DEPTH), "FREE_QUEUE after reset");

    // Read-only registers and unknown addresses
    for (int address = REG_IDENT; address <= REG_FREE_QUEUE; address++)
      ring_expect_status(1'b1, NODE_TOP, address, int'(RING_STATUS_ERROR), "read-only register");
    ring_expect(NODE_TOP, REG_IDENT, {12'hdc0, 4'(WAYS)}, "IDENT after a write");
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'd0, "BOUND_IDS after a write");
    for (int node = 0; node <= SLICES; node++) begin
      registers = node == NODE_TOP ? TOP_REGISTERS : SLICE_REGISTERS;
      ring_expect_status(1'b0, node, registers, int'(RING_STATUS_ERROR), "unknown address");
      ring_expect_status(1'b1, node, 8'hff, int'(RING_STATUS_ERROR), "unknown address");
    end
    for (int node = SLICES + 1; node < 8; node++) begin
      ring_expect_status(1'b0, node, REG_IDENT, int'(RING_STATUS_NONE), "missing node");
      ring_expect_status(1'b1, node, REG_SCRATCH, int'(RING_STATUS_NONE), "missing node");
    end

    // Every writable register holds what was written
    for (int node = 0; node <= SLICES; node++)
      for (int address = node == NODE_TOP ? REG_RX_ACCEPTED : 0;
           address < (node == NODE_TOP ? TOP_REGISTERS : SLICE_REGISTERS); address++)
        ring_write(node, address, pattern(node, address));
    for (int node = 0; node <= SLICES; node++)
      for (int address = node == NODE_TOP ? REG_RX_ACCEPTED : 0;
           address < (node == NODE_TOP ? TOP_REGISTERS : SLICE_REGISTERS); address++)
        ring_expect(node, address, pattern(node, address), "written register");
    for (int node = 0; node <= SLICES; node++)
      for (int address = node == NODE_TOP ? REG_RX_ACCEPTED : 0;
           address < (node == NODE_TOP ? REG_SCRATCH : SLICE_REGISTERS); address++)
        ring_write(node, address, 16'd0);

    // Known traffic, one request at a time
    rx_sent = 0;
    tx_sent = 0;
    port = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      per_slice.delete();
      location = slice * SETS + $urandom_range(SETS - 1);
      for (int way = 0; way < WAYS; way++) begin
        key = fresh_key(location);
        expect_result(port, key_request(key, 32'(way * 1000), 1'b1, 1'b0), RESULT_CREATED, response);
        per_slice.push_back('{key: key, id: response.local_pdc_id, psn: response.base_psn});
        if (port) tx_sent++; else rx_sent++;
        port = ~port;
        wait_cycles(4);
      end
      expect_result(port, key_request(fresh_key(location), 32'd1, 1'b1, 1'b0),
                    RESULT_NACK_RESOURCE, response);
      if (port) tx_sent++; else rx_sent++;
      port = ~port;
      wait_cycles(4);
      expect_result(port, key_request(per_slice[0].key, per_slice[0].psn, 1'b0, 1'b0), RESULT_ACCEPTED,
                    response);
      if (port) tx_sent++; else rx_sent++;
      port = ~port;
      wait_cycles(4);
      expect_result(port, local_request(per_slice[0].id, 32'd0, 1'b1), RESULT_CLOSE_NOTICE, response);
      if (port) tx_sent++; else rx_sent++;
      port = ~port;
      wait_cycles(60);
      kept.push_back(per_slice[1]);
    end
    settle_reclaims();

    for (int slice = 0; slice < SLICES; slice++) begin
      ring_expect(1 + slice, REG_LOOKUPS, 16'(WAYS + 4), $sformatf("slice %0d LOOKUPS", slice));
      ring_expect(1 + slice, REG_CREATES, 16'(WAYS), $sformatf("slice %0d CREATES", slice));
      ring_expect(1 + slice, REG_NACKS, 16'd1, $sformatf("slice %0d NACKS", slice));
      ring_expect(1 + slice, REG_CLOSES, 16'd1, $sformatf("slice %0d CLOSES", slice));
      ring_expect(1 + slice, REG_FREES, 16'd1, $sformatf("slice %0d FREES", slice));
      // Slice 3 issues one cycle after its station captures a request, so the
      // queue may never hold it.
      ring_read(1 + slice, REG_QUEUE_PEAK, value);
      if (value != 16'd1 && !(slice == SLICES - 1 && value == 16'd0))
        fail($sformatf("slice %0d QUEUE_PEAK reads %0d after requests sent one at a time", slice, value));
      ring_expect(1 + slice, REG_HOLD_CYCLES, 16'd0, $sformatf("slice %0d HOLD_CYCLES", slice));
    end
    ring_expect(NODE_TOP, REG_RX_ACCEPTED, 16'(rx_sent), "RX_ACCEPTED");
    ring_expect(NODE_TOP, REG_TX_ACCEPTED, 16'(tx_sent), "TX_ACCEPTED");
    ring_expect(NODE_TOP, REG_RECLAIMED, 16'(SLICES), "RECLAIMED");
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'(SLICES * (WAYS - 1)), "BOUND_IDS");
    ring_expect(NODE_TOP, REG_FREE_QUEUE, 16'(FREE_QUEUE_DEPTH), "FREE_QUEUE");
    ring_expect(NODE_TOP, REG_SCRATCH, pattern(NODE_TOP, REG_SCRATCH), "SCRATCH");

    // Counters wrap
    for (int slice = 0; slice < SLICES; slice++)
      ring_write(1 + slice, REG_LOOKUPS, 16'hffff);
    ring_write(NODE_TOP, REG_RX_ACCEPTED, 16'hffff);
    ring_write(NODE_TOP, REG_TX_ACCEPTED, 16'hfffe);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_result(slice[0], key_request(kept[slice].key, kept[slice].psn, 1'b0, 1'b0),
                    RESULT_ACCEPTED, response);
      wait_cycles(4);
    end
    for (int slice = 0; slice < SLICES; slice++)
      ring_expect(1 + slice, REG_LOOKUPS, 16'd0, $sformatf("slice %0d LOOKUPS after wrapping", slice));
    ring_expect(NODE_TOP, REG_RX_ACCEPTED, 16'd1, "RX_ACCEPTED after wrapping");
    ring_expect(NODE_TOP, REG_TX_ACCEPTED, 16'd0, "TX_ACCEPTED after wrapping");

    // A burst fills a queue, since 16 requests arrive in 8 cycles and issue
    // takes two cycles each
    ring_write(2, REG_QUEUE_PEAK, 16'd0);
    at = cycle + 4;
    for (int index = 0; index < QUEUE_DEPTH; index++)
      void'(send(index[0], key_request(kept[1].key, kept[1].psn + 32'(index), 1'b0, 1'b0), at + index / 2));
    wait_quiet();
    ring_read(2, REG_QUEUE_PEAK, value);
    if (value < 16'd8 || value > 16'(QUEUE_DEPTH))
      fail($sformatf("slice 1 QUEUE_PEAK reads %0d after a burst of %0d requests", value, QUEUE_DEPTH));
    ring_expect(2, REG_LOOKUPS, 16'(QUEUE_DEPTH), "slice 1 LOOKUPS after the burst");
    $display("ring: a transfer to the last slice takes %0d ring cycles", ring_transfer_cycles);

    // Packets with no idle cycle between them
    for (int node = 0; node <= SLICES; node++)
      ring_write_read_back_to_back(node, node == NODE_TOP ? REG_SCRATCH : REG_HOLD_CYCLES,
                                   16'h6000 + 16'(node * 16'h0101));
  endtask

  // CORE RESET
  task automatic keep_pre_reset_ids(ref logic [15:0] ids[$]);
    ids.delete();
    foreach (model.by_index[index])
      ids.push_back(model.by_index[index].id);
    foreach (stale_ids[index])
      ids.push_back(stale_ids[index]);
  endtask

  // Pre-reset IDs on the receive port and new peers on the transmit port,
  // queued so that the first of each goes in the cycle that ready rises.
  task automatic send_after_reset(ref logic [15:0] ids[$], ref int unsigned tags[$]);
    tags.delete();
    foreach (ids[index])
      tags.push_back(send(1'b0, local_request(ids[index], $urandom(), index % 5 == 0)));
    for (int index = 0; index < 24; index++)
      void'(send(1'b1, key_request(fresh_key(-1), $urandom(), 1'b1, 1'b0), 0, 1'b0, 1'b1));
  endtask

  task automatic check_stale_after_reset(ref int unsigned tags[$]);
    int stale;
    stale = 0;
    foreach (tags[index])
      if (answers.exists(tags[index]) && answers[tags[index]].result == RESULT_STALE)
        stale++;
    $display("reset: %0d of %0d pre-reset IDs answered STALE", stale, tags.size());
    if (stale != tags.size())
      fail($sformatf("%0d pre-reset IDs did not answer STALE", tags.size() - stale));
  endtask

  task automatic run_reset_core();
    owned_t created[$];
    logic [15:0] ids[$];
    int unsigned tags[$];
    logic [15:0] value;
    longint first_accept;
    longint start_cycle;

    create_contexts(48, 1'b1, created);
    wait_quiet();
    for (int index = 0; index < 8; index++)
      void'(send(index[0], local_request(created[index].id, 32'd0, 1'b1)));
    wait_quiet();
    settle_reclaims();
    for (int index = 0; index < 8; index++)
      stale_ids.push_back(created[index].id);
    for (int port = 0; port < 2; port++)
      for (int index = owned[port].size() - 1; index >= 0; index--)
        if (is_stale(owned[port][index].id))
          owned[port].delete(index);

    // Minimum-length reset in mid-traffic, with a ring access across it
    generator[0] = 1'b1;
    generator[1] = 1'b1;
    wait_cycles(300);
    keep_pre_reset_ids(ids);
    background_done = 1'b0;
    fork
      ring_background(1'b0, 1 + SLICES - 1, REG_LOOKUPS, 16'd0);
    join_none
    wait_cycles(8);
    pulse_core_reset(CORE_RESET_CYCLES);
    send_after_reset(ids, tags);
    wait (background_done);
    if (background_status != int'(RING_STATUS_OK) && background_status != int'(RING_STATUS_RESET))
      fail($sformatf("ring access across a core reset returned status %0d", background_status));
    ring_read(NODE_TOP, REG_STATUS, value);
    if (value[0])
      fail("STATUS shows initialization done right after a core reset");
    wait_ready();
    first_accept = ready_rise_cycle;
    $display("reset_core: ports ready %0d cycles after the release of rst_n", ready_rise_cycle - release_cycle - 1);
    wait_quiet();
    if (accept_of_first_after(first_accept) == 0)
      fail("no request was accepted in the first cycle that ready was high");
    check_stale_after_reset(tags);
    ring_read(NODE_TOP, REG_STATUS, value);
    if (!value[0])
      fail("STATUS shows initialization not done once the ports are ready");
    ring_expect(NODE_TOP, REG_BOUND_IDS, 16'(model.live), "BOUND_IDS after a core reset");

    // Long reset, every node answering status 2
    keep_pre_reset_ids(ids);
    begin_core_reset();
    start_cycle = cycle;
    #200;
    for (int node = 0; node <= SLICES; node++) begin
      ring_expect_status(1'b0, node, node == NODE_TOP ? REG_SCRATCH : REG_QUEUE_PEAK,
                         int'(RING_STATUS_RESET), "core in reset");
      ring_expect_status(1'b1, node, node == NODE_TOP ? REG_SCRATCH : REG_QUEUE_PEAK,
                         int'(RING_STATUS_RESET), "core in reset");
    end
    if (cycle - start_cycle > 2400)
      fail("ring accesses during the long core reset took too long");
    wait_cycles(2500 - int'(cycle - start_cycle));
    end_core_reset();
    send_after_reset(ids, tags);
    check_status_during_init();
    wait_ready();
    wait_quiet();
    check_stale_after_reset(tags);
    settle_reclaims();

    // Minimum reset in mid-traffic, then the first request of each slice
    generator[0] = 1'b1;
    generator[1] = 1'b1;
    wait_cycles(200);
    pulse_core_reset(CORE_RESET_CYCLES);

    // Drop any word the ports held through the reset. It would be accepted
    // with the first requests and could delay the one to its slice by the
    // issue spacing.
    withdraw_requests();
    tags.delete();
    for (int slice = 0; slice < SLICES; slice++)
      tags.push_back(send(1'b0, key_request(fresh_key(slice * SETS + $urandom_range(SETS - 1)), 32'd7, 1'b0,
                                            1'b0)));
    wait_ready();
    wait_quiet();
    foreach (tags[slice])
      if (!answers.exists(tags[slice]) || answer_cycle[tags[slice]] - accept_of(tags[slice]) != FIXED_LATENCY)
        fail($sformatf("first request to slice %0d after a core reset: latency %0d cycles", slice,
                       answers.exists(tags[slice]) ? answer_cycle[tags[slice]] - accept_of(tags[slice]) : -1));

    reset_behind_requests();
  endtask

  // RESET BEHIND A TAKEN REQUEST
  // A minimum core reset falls 0 to 8 cycles after a create to each slice
  // was accepted, so it meets the word in every stage between steering and
  // issue. Slices 0 and 2 take their create a cycle ahead of slices 1 and 3,
  // which sit out the first round.
  task automatic reset_behind_requests();
    logic [39:0] keys[SLICES];
    int unsigned tags[SLICES];
    int unsigned burst_tags[$];
    longint burst_edges[$];
    longint start;
    longint fall;
    longint at;
    int lead;
    int latency;
    int smallest;
    int largest;
    int updates;
    int refused;

    smallest = 1 << 30;
    largest = 0;
    updates = 0;
    refused = 0;
    for (int offset = -1; offset <= 8; offset++) begin
      wait_quiet();

      // Creates ahead of the reset
      start = cycle + 4;
      for (int slice = 0; slice < SLICES; slice++)
        if (slice % 2 == 0 || offset >= 0)
          tags[slice] = send(1'(slice / 2), key_request(fresh_key(slice * SETS + $urandom_range(SETS - 1)),
                                                        $urandom(), 1'b1, 1'b0), start + slice % 2);
      fall = start + 1 + offset;
      while (cycle + 1 < fall)
        @(negedge clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      for (int slice = 0; slice < SLICES; slice++)
        if ((slice % 2 == 0 || offset >= 0) && accept_of(tags[slice]) != start + slice % 2)
          fail($sformatf("create to slice %0d ahead of a core reset accepted at cycle %0d, not %0d", slice,
                         accept_of(tags[slice]), start + slice % 2));
      withdraw_requests();

      // One create per slice from the first cycle that ready is high
      for (int slice = 0; slice < SLICES; slice++) begin
        keys[slice] = fresh_key(slice * SETS + $urandom_range(SETS - 1));
        tags[slice] = send(1'b0, key_request(keys[slice], $urandom(), 1'b1, 1'b0));
      end
      wait_ready();
      wait_quiet(200);
      for (int slice = 0; slice < SLICES; slice++) begin
        lead = int'(fall - start) - slice % 2;
        if (!answers.exists(tags[slice])) begin
          fail($sformatf("slice %0d, reset %0d cycles behind its create: next create got no response", slice, lead));
          continue;
        end
        latency = int'(answer_cycle[tags[slice]] - accept_of(tags[slice]));
        smallest = latency < smallest ? latency : smallest;
        largest = latency > largest ? latency : largest;
        if (answers[tags[slice]].result != RESULT_CREATED || latency != FIXED_LATENCY)
          fail($sformatf("slice %0d, reset %0d cycles behind its create: next create answered %s after %0d cycles",
                         slice, lead, answers[tags[slice]].result.name(), latency));
      end

      // Credits
      // Both ports send an update of the new context in each of 8 cycles. The
      // slice's 16 credits must take all of them without a refusal.
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!answers.exists(tags[slice]) || answers[tags[slice]].result != RESULT_CREATED)
          continue;
        lead = int'(fall - start) - slice % 2;
        burst_tags.delete();
        burst_edges.delete();
        at = cycle + 4;
        for (int index = 0; index < 16; index++) begin
          burst_edges.push_back(at + index / 2);
          burst_tags.push_back(send(1'(index % 2), key_request(keys[slice],
                                                               answers[tags[slice]].base_psn + 32'(index), 1'b0,
                                                               1'b0), burst_edges[index]));
        end
        wait_quiet(200);
        foreach (burst_tags[index]) begin
          updates++;
          if (accept_of(burst_tags[index]) != burst_edges[index]) begin
            refused++;
            fail($sformatf("slice %0d, reset %0d cycles behind its create: update %0d of 16 accepted at %0d, not %0d",
                           slice, lead, index, accept_of(burst_tags[index]), burst_edges[index]));
          end
          if (!answers.exists(burst_tags[index]))
            fail($sformatf("slice %0d, reset %0d cycles behind its create: update %0d of 16 got no response", slice,
                           lead, index));
        end
      end
    end
    $display("reset_core: behind a create, next creates answered in %0d to %0d cycles, %0d of %0d updates refused",
             smallest, largest, refused, updates);
  endtask

  // The core registers answer while the map is still being cleared.
  task automatic check_status_during_init();
    logic [15:0] value;
    #100;
    ring_read(NODE_TOP, REG_STATUS, value);
    if (value[0])
      fail("STATUS shows initialization done during the map clear");
  endtask

  function automatic int accept_of_first_after(longint rise);
    int found;
    found = 0;
    foreach (accept_cycles[tag])
      if (accept_cycles[tag] == rise)
        found++;
    return found;
  endfunction

  // RING RESET
  task automatic run_reset_ring();
    owned_t created[$];
    logic [15:0] value;
    int offsets[4] = '{1, 4, 9, 15};

    create_contexts(64, 1'b1, created);
    wait_quiet();
    ring_write(NODE_TOP, REG_SCRATCH, 16'h1234);
    ring_write(NODE_TOP, REG_RX_ACCEPTED, 16'd0);
    ring_write(NODE_TOP, REG_TX_ACCEPTED, 16'd0);
    accepted_port[0] = 0;
    accepted_port[1] = 0;
    generator[0] = 1'b1;
    generator[1] = 1'b1;

    // Idle ring
    pulse_ring_reset(RING_RESET_CYCLES);
    wait_ring_ready();
    ring_expect(NODE_TOP, REG_SCRATCH, 16'h1234, "SCRATCH after a ring reset");

    // Mid transfer, to the top node and to the last slice
    foreach (offsets[index]) begin
      background_done = 1'b0;
      fork
        ring_background(1'b1, index[0] ? SLICES : NODE_TOP, index[0] ? REG_HOLD_CYCLES : REG_SCRATCH, 16'hbeef);
      join_none
      repeat (offsets[index]) @(negedge ring_clk);
      pulse_ring_reset(RING_RESET_CYCLES);
      wait (background_done);
      wait_ring_ready();
      ring_read(index[0] ? SLICES : NODE_TOP, index[0] ? REG_HOLD_CYCLES : REG_SCRATCH, value);
      if (!index[0] && value != 16'h1234 && value != 16'hbeef)
        fail($sformatf("SCRATCH reads %04h after a write cut by a ring reset", value));
      ring_write(NODE_TOP, REG_SCRATCH, 16'h1234);
      ring_expect(NODE_TOP, REG_SCRATCH, 16'h1234, "SCRATCH rewritten after a ring reset");
    end

    generator[0] = 1'b0;
    generator[1] = 1'b0;
    wait_quiet();
    ring_expect(NODE_TOP, REG_RX_ACCEPTED, 16'(accepted_port[0]), "RX_ACCEPTED across ring resets");
    ring_expect(NODE_TOP, REG_TX_ACCEPTED, 16'(accepted_port[1]), "TX_ACCEPTED across ring resets");
    settle_reclaims();
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    owned_t created[$];
    logic [15:0] ids[$];
    int unsigned tags[$];
    logic [15:0] value;
    int length;

    create_contexts(48, 1'b1, created);
    wait_quiet();

    // Together, from random traffic and a ring transfer under way
    generator[0] = 1'b1;
    generator[1] = 1'b1;
    wait_cycles($urandom_range(400, 100));
    keep_pre_reset_ids(ids);
    background_done = 1'b0;
    fork
      ring_background(1'b1, 1 + $urandom_range(SLICES - 1), REG_HOLD_CYCLES, 16'h0f0f);
    join_none
    repeat ($urandom_range(12, 1)) @(negedge ring_clk);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_ring_reset(RING_RESET_CYCLES);
    join
    wait (background_done);
    send_after_reset(ids, tags);
    wait_ring_ready();
    ring_expect(NODE_TOP, REG_IDENT, {12'hdc0, 4'(WAYS)}, "IDENT right after both resets");
    wait_ready();
    wait_quiet();
    check_stale_after_reset(tags);

    // Length of an undisturbed transfer
    ring_read(SLICES, REG_HOLD_CYCLES, value);
    length = ring_transfer_cycles + 2;

    // Ring reset at each cycle of a transfer
    for (int offset = 0; offset <= length; offset++) begin
      background_done = 1'b0;
      fork
        ring_background(1'b1, offset[0] ? SLICES : NODE_TOP, offset[0] ? REG_HOLD_CYCLES : REG_SCRATCH,
                    16'(offset));
      join_none
      repeat (offset + 1) @(negedge ring_clk);
      pulse_ring_reset(RING_RESET_CYCLES);
      wait (background_done);
      wait_ring_ready();
      ring_write(offset[0] ? SLICES : NODE_TOP, offset[0] ? REG_HOLD_CYCLES : REG_SCRATCH, 16'h4000 + 16'(offset));
      ring_expect(offset[0] ? SLICES : NODE_TOP, offset[0] ? REG_HOLD_CYCLES : REG_SCRATCH, 16'h4000 + 16'(offset),
                  "register written after a ring reset");
    end

    // Core reset at each cycle of a transfer
    for (int offset = 0; offset <= length; offset++) begin
      background_done = 1'b0;
      fork
        ring_background(1'b1, offset[0] ? SLICES : NODE_TOP, offset[0] ? REG_HOLD_CYCLES : REG_SCRATCH,
                    16'(offset));
      join_none
      repeat (offset + 1) @(negedge ring_clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      wait (background_done);
      if (background_status != int'(RING_STATUS_OK) && background_status != int'(RING_STATUS_RESET))
        fail($sformatf("ring write cut by a core reset at ring cycle %0d returned status %0d", offset,
                       background_status));
      repeat (6) @(negedge ring_clk);
      ring_write(offset[0] ? SLICES : NODE_TOP, offset[0] ? REG_HOLD_CYCLES : REG_SCRATCH, 16'h5000 + 16'(offset));
      ring_expect(offset[0] ? SLICES : NODE_TOP, offset[0] ? REG_HOLD_CYCLES : REG_SCRATCH, 16'h5000 + 16'(offset),
                  "register written after a core reset");
    end

    ring_status_across_core_reset();

    wait_ready();
    create_contexts(32, 1'b1, created);
    wait_quiet();
  endtask

  // A transfer cut by a core reset must return status 1 or 2. The node's
  // previous answer is made an error first, so that a status left over from
  // it shows.
  task automatic ring_status_across_core_reset();
    int address;
    bit write;
    logic [15:0] data;
    logic [15:0] last_write;

    for (int node = 0; node <= SLICES; node++) begin
      address = node == NODE_TOP ? REG_SCRATCH : REG_NACKS;
      ring_write(node, address, 16'd0);
      last_write = 16'd0;

      // Reset start every fourth clk cycle while the transfer passes the node
      for (int step = 16 * node; step < 16 * node + 40; step += 4) begin
        write = step[2];
        data = 16'h7000 + 16'(node << 8) + 16'(step);
        ring_expect_status(1'b0, node, node == NODE_TOP ? TOP_REGISTERS : SLICE_REGISTERS,
                           int'(RING_STATUS_ERROR), "unknown address before a core reset");
        background_done = 1'b0;
        fork
          ring_background(write, node, address, data);
        join_none
        @(negedge ring_clk);
        repeat (step) @(negedge clk);
        pulse_core_reset(CORE_RESET_CYCLES);
        wait (background_done);

        // A read done before the reset finds the last write or zero
        if (background_status != int'(RING_STATUS_OK) && background_status != int'(RING_STATUS_RESET))
          fail($sformatf("%s of node %0d with a core reset %0d cycles after the header returned status %0d",
                         write ? "write" : "read", node, step, background_status));
        else if (!write && background_status == int'(RING_STATUS_OK) && background_value != 16'd0
                 && background_value != last_write)
          fail($sformatf("read of node %0d with a core reset %0d cycles after the header returned %04h",
                         node, step, background_value));
        if (write)
          last_write = data;
        repeat (4) @(negedge ring_clk);
      end
    end
  endtask

  // RUN
  initial begin : run
    model = new();
    for (int port = 0; port < 2; port++) begin
      presenting[port] = 1'b0;
      accepting[port] = 1'b0;
      generator[port] = 1'b0;
      ready_seen[port] = 1'b0;
      accepted_port[port] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    start_up();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "back_to_back": run_back_to_back();
      "close_race":   run_close_race();
      "full":         run_full();
      "stale_load":   run_stale_load();
      "map_race":     run_map_race();
      "id_supply":    run_id_supply();
      "ring":         run_ring();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();

    $display("%s: %0d cycles, %0d requests accepted, %0d contexts live, %0d creates", test_name, cycle,
             accepted_total, model.live, model.creates);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
