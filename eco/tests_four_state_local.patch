--- a/tests/four_state/pdc_cache_x_tb.sv
+++ b/tests/four_state/pdc_cache_x_tb.sv
@@ -38,6 +38,21 @@
 
   pdc_cache dut (.*);
 
+  // CREDITS AND MAP MACROS
+  // A netlist run reads the credit flops from a file that the netlist script
+  // writes, because their names depend on synthesis.
+  logic [19:0] credits;
+
+`ifdef NETLIST
+  `include "credit_flops.svh"
+  `define MAP_COPY0 dut.\u_revmap0.u_macro .memory
+  `define MAP_COPY1 dut.\u_revmap1.u_macro .memory
+`else
+  assign credits = dut.u_steer.credit_q;
+  `define MAP_COPY0 dut.u_revmap0.u_macro.memory
+  `define MAP_COPY1 dut.u_revmap1.u_macro.memory
+`endif
+
   // CLOCKS
   initial begin
     clk = 1'b0;
@@ -101,6 +116,11 @@
       check("req_tx_ready", req_tx_ready);
       check("rsp_a_valid", rsp_a_valid);
       check("rsp_b_valid", rsp_b_valid);
+      if ($isunknown(credits)) begin
+        if (failures < 20)
+          $display("FAIL %0t ps: slice credits are %b after reset", $time, credits);
+        failures = failures + 1;
+      end
     end
   end
 
@@ -111,11 +131,537 @@
     end
   end
 
+  // WORDS
+  typedef struct packed {
+    logic [23:0] fabric_address;
+    logic [15:0] pdc_id;
+    logic [31:0] psn;
+    logic [4:0]  opcode;
+    logic        first;
+    logic        close;
+    logic        local_id;
+    logic [31:0] tag;
+  } request_t;
+
+  typedef struct packed {
+    logic [31:0] tag;
+    logic [3:0]  result;
+    logic        port;
+    logic [15:0] local_pdc_id;
+    logic [31:0] base_psn;
+    logic [6:0]  advance;
+    logic [3:0]  reserved;
+  } response_t;
+
+  localparam logic [3:0] RESULT_CREATED = 4'd3;
+  localparam logic [3:0] RESULT_STALE = 4'd7;
+  localparam int FIXED_LATENCY = 16;
+
+  // LOCAL REQUEST CASE STATE
+  typedef enum logic [2:0] {
+    KIND_NEVER_CREATED,                 // index without a create since power-up
+    KIND_BEFORE_RESET,                  // ID created before the last core reset
+    KIND_OPEN,
+    KIND_UPDATE,
+    KIND_CLOSE
+  } kind_t;
+
+  localparam int PLAN_DEPTH = 2048;     // requests planned per port and phase
+  localparam int TAGS = 8192;
+  localparam int CONTEXTS = 512;
+  localparam int READY_LIMIT = 6000;    // clk cycles from reset to ready, the map sweep included
+  localparam int ACCEPT_LIMIT = 200;    // cycles a request may wait for ready
+  localparam int ANSWER_LIMIT = 1000;   // cycles a request may wait for its response
+
+  longint      cycle = 0;
+  bit          driving = 1'b0;
+  int          local_failures = 0;
+
+  request_t    plan_request[2 * PLAN_DEPTH];
+  longint      plan_at[2 * PLAN_DEPTH];
+  kind_t       plan_kind[2 * PLAN_DEPTH];
+  int          plan_head[2];
+  int          plan_tail[2];
+  bit          presenting[2];
+  bit          accepting[2];
+  request_t    current_request[2];
+  longint      current_at[2];
+  kind_t       current_kind[2];
+  bit          late_reported[2];
+
+  int unsigned next_tag = 1;
+  request_t    record_request[TAGS];
+  kind_t       record_kind[TAGS];
+  bit          record_port[TAGS];
+  longint      record_accept[TAGS];
+  bit          record_accepted[TAGS];
+  bit          record_answered[TAGS];
+  longint      first_accept = -1;
+  longint      last_activity = 0;
+
+  logic [39:0] context_key[CONTEXTS];
+  logic [15:0] context_id[CONTEXTS];
+  logic [31:0] context_psn[CONTEXTS];
+  int          context_slice[CONTEXTS];
+  bit          context_active[CONTEXTS];
+  int          contexts = 0;
+  bit          used_location[1024];
+  bit          created_index[4096];
+
+  int          stale_answers = 0;
+  int          other_answers = 0;
+  int          result_count[16];
+  int          unknown_results = 0;
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  function automatic void fail(input string text);
+    local_failures++;
+    if (local_failures <= 20)
+      $display("FAIL cycle %0d: %s", cycle, text);
+  endfunction
+
+  function automatic string kind_name(input kind_t kind);
+    case (kind)
+      KIND_NEVER_CREATED: return "local, index never created";
+      KIND_BEFORE_RESET:  return "local, ID from before the core reset";
+      KIND_OPEN:          return "open";
+      KIND_UPDATE:        return "update";
+      default:            return "close";
+    endcase
+  endfunction
+
+  // REQUESTS
+  // Long division of the key followed by ten zeros, as the reference model
+  // of the main testbench does it.
+  function automatic logic [9:0] crc10(input logic [39:0] key);
+    logic [49:0] remainder;
+    remainder = {key, 10'd0};
+    for (int position = 49; position >= 10; position--)
+      if (remainder[position])
+        remainder[position -: 11] = remainder[position -: 11] ^ 11'h633;
+    return remainder[9:0];
+  endfunction
+
+  // A key of the slice, and of the set unless it is negative, in a set that
+  // no context of this run has used, so an open always finds a free way.
+  function automatic logic [39:0] fresh_key(input int slice, input int set);
+    logic [39:0] key;
+    logic [9:0]  location;
+    do begin
+      key = {8'($urandom()), 32'($urandom())};
+      location = crc10(key);
+    end while (int'(location[9:8]) != slice || (set >= 0 && int'(location[7:0]) != set) || used_location[location]);
+    used_location[location] = 1'b1;
+    return key;
+  endfunction
+
+  function automatic request_t key_request(input logic [39:0] key, input logic [31:0] psn, input bit first,
+                                           input bit close);
+    request_t request;
+    request = '0;
+    request.fabric_address = key[39:16];
+    request.pdc_id = key[15:0];
+    request.psn = psn;
+    request.opcode = 5'($urandom());
+    request.first = first;
+    request.close = close;
+    request.local_id = 1'b0;
+    return request;
+  endfunction
+
+  // The first-packet flag is ignored on a local request, so it is set at random.
+  function automatic request_t local_request(input logic [15:0] id, input logic [31:0] psn, input bit close);
+    request_t request;
+    request = '0;
+    request.fabric_address = 24'($urandom());
+    request.pdc_id = id;
+    request.psn = psn;
+    request.opcode = 5'($urandom());
+    request.first = 1'($urandom());
+    request.close = close;
+    request.local_id = 1'b1;
+    return request;
+  endfunction
+
+  // Indices 2048 and up, because the refill hands out free IDs from the low
+  // end, and a create of the same index would send the request to its context.
+  function automatic logic [15:0] never_created_id();
+    logic [11:0] index;
+    do
+      index = 12'(2048 + $urandom_range(2047));
+    while (created_index[index]);
+    return {4'($urandom()), index};
+  endfunction
+
+  function automatic void plan(input bit port, input request_t request, input longint at, input kind_t kind);
+    int slot;
+    slot = int'(port) * PLAN_DEPTH + plan_tail[port];
+    request.tag = next_tag;
+    next_tag++;
+    plan_request[slot] = request;
+    plan_at[slot] = at;
+    plan_kind[slot] = kind;
+    plan_tail[port]++;
+  endfunction
+
+  // PORT DRIVERS
+  // Inputs change at the falling edge and outputs are read there, so the
+  // value seen is the one the next rising edge samples.
+  task automatic drive(input int port);
+    logic     ready;
+    int       slot;
+    int       tag;
+    request_t request;
+    ready = port == 0 ? req_rx_ready : req_tx_ready;
+
+    if (accepting[port]) begin
+      accepting[port] = 1'b0;
+      presenting[port] = 1'b0;
+    end
+
+    slot = port * PLAN_DEPTH + plan_head[port];
+    if (!presenting[port] && plan_head[port] < plan_tail[port] && plan_at[slot] <= cycle + 1) begin
+      current_request[port] = plan_request[slot];
+      current_at[port] = plan_at[slot];
+      current_kind[port] = plan_kind[slot];
+      plan_head[port]++;
+      presenting[port] = 1'b1;
+      late_reported[port] = 1'b0;
+    end
+
+    if (port == 0) begin
+      req_rx_valid = presenting[port];
+      req_rx_data = presenting[port] ? current_request[port] : 'x;
+    end else begin
+      req_tx_valid = presenting[port];
+      req_tx_data = presenting[port] ? current_request[port] : 'x;
+    end
+
+    request = current_request[port];
+    if (presenting[port] && ready === 1'b1) begin
+      accepting[port] = 1'b1;
+      tag = int'(request.tag);
+      record_request[tag] = request;
+      record_kind[tag] = current_kind[port];
+      record_port[tag] = port[0];
+      record_accept[tag] = cycle + 1;
+      record_accepted[tag] = 1'b1;
+      last_activity = cycle;
+      if (first_accept < 0)
+        first_accept = cycle + 1;
+    end else if (presenting[port] && first_accept >= 0 && cycle + 1 - current_at[port] > ACCEPT_LIMIT
+                 && !late_reported[port]) begin
+      late_reported[port] = 1'b1;
+      fail($sformatf("port %0d: tag %0d (%s) not accepted %0d cycles after it was offered", port,
+                     request.tag, kind_name(current_kind[port]), ACCEPT_LIMIT));
+    end
+  endtask
+
+  // RESPONSE MONITOR
+  task automatic take(input logic [95:0] word, input longint taken);
+    response_t response;
+    request_t  request;
+    int        tag;
+    int        latency;
+    response = word;
+
+    if ($isunknown(response.tag) || response.tag == 0 || response.tag >= next_tag) begin
+      fail($sformatf("response with tag %h, which no request carries", response.tag));
+      return;
+    end
+    tag = int'(response.tag);
+    if (!record_accepted[tag] || record_answered[tag]) begin
+      fail($sformatf("response to tag %0d, which is not waiting for one", tag));
+      return;
+    end
+    record_answered[tag] = 1'b1;
+    last_activity = cycle;
+    request = record_request[tag];
+    latency = int'(taken - record_accept[tag]);
+
+    if (response.port !== record_port[tag])
+      fail($sformatf("tag %0d: response names source port %b", tag, response.port));
+    if ($isunknown(response.result))
+      unknown_results++;
+    else
+      result_count[response.result]++;
+
+    if (record_kind[tag] == KIND_NEVER_CREATED || record_kind[tag] == KIND_BEFORE_RESET) begin
+      stale_answers++;
+      if (response.result !== RESULT_STALE || response.local_pdc_id !== request.pdc_id
+          || response.base_psn !== 32'd0 || response.advance !== 7'd0 || response.reserved !== 4'd0)
+        fail($sformatf("tag %0d (%s %04h, port %0d): result %h ID %h base %h advance %h, STALE with the request's ID expected",
+                       tag, kind_name(record_kind[tag]), request.pdc_id, record_port[tag], response.result,
+                       response.local_pdc_id, response.base_psn, response.advance));
+      if (latency != FIXED_LATENCY)
+        fail($sformatf("tag %0d (%s %04h, port %0d): answered %0d cycles after acceptance, the fixed latency is %0d",
+                       tag, kind_name(record_kind[tag]), request.pdc_id, record_port[tag], latency, FIXED_LATENCY));
+    end else begin
+      other_answers++;
+    end
+
+    if (record_kind[tag] == KIND_OPEN && response.result === RESULT_CREATED && contexts < CONTEXTS) begin
+      context_key[contexts] = {request.fabric_address, request.pdc_id};
+      context_id[contexts] = response.local_pdc_id;
+      context_psn[contexts] = response.base_psn;
+      context_slice[contexts] = int'(crc10({request.fabric_address, request.pdc_id}) >> 8);
+      context_active[contexts] = 1'b1;
+      if (!$isunknown(response.local_pdc_id[11:0]))
+        created_index[response.local_pdc_id[11:0]] = 1'b1;
+      contexts++;
+    end
+  endtask
+
+  always @(negedge clk) begin
+    if (driving) begin
+      if (rsp_a_valid === 1'b1)
+        take(rsp_a_data, cycle + 1);
+      if (rsp_b_valid === 1'b1)
+        take(rsp_b_data, cycle + 1);
+      drive(0);
+      drive(1);
+    end
+  end
+
+  // PHASE STEPS
+  // Waits until every planned request has been accepted and answered, and
+  // fails for each one that was not.
+  task automatic drain();
+    bit busy;
+    do begin
+      @(negedge clk);
+      busy = presenting[0] || presenting[1] || plan_head[0] < plan_tail[0] || plan_head[1] < plan_tail[1];
+      for (int tag = 1; tag < int'(next_tag) && !busy; tag++)
+        if (record_accepted[tag] && !record_answered[tag])
+          busy = 1'b1;
+    end while (busy && cycle - last_activity < ANSWER_LIMIT);
+
+    for (int tag = 1; tag < int'(next_tag); tag++) begin
+      request_t request;
+      request = record_request[tag];
+      if (record_accepted[tag] && !record_answered[tag]) begin
+        fail($sformatf("tag %0d (%s %04h, port %0d) accepted at cycle %0d has no response", tag,
+                       kind_name(record_kind[tag]), request.pdc_id, record_port[tag], record_accept[tag]));
+        record_answered[tag] = 1'b1;
+      end
+    end
+    for (int port = 0; port < 2; port++) begin
+      if (presenting[port] || plan_head[port] < plan_tail[port])
+        fail($sformatf("port %0d: %0d requests never accepted", port,
+                       plan_tail[port] - plan_head[port] + int'(presenting[port])));
+      presenting[port] = 1'b0;
+      accepting[port] = 1'b0;
+      plan_head[port] = 0;
+      plan_tail[port] = 0;
+    end
+  endtask
+
+  // The first request waits at the receive port for ready, and the others
+  // follow on alternating ports two cycles apart. Once the sweep has cleared
+  // the locations they all go to slice 0, which can issue at a gap of two, so
+  // none of them meets contention.
+  logic [15:0] series_id[64];
+  kind_t       series_kind[64];
+
+  task automatic send_series(input int count);
+    longint ready_wait;
+    plan(1'b0, local_request(series_id[0], $urandom(), 1'b0), 0, series_kind[0]);
+    first_accept = -1;
+    ready_wait = cycle;
+    while (first_accept < 0 && cycle - ready_wait < READY_LIMIT)
+      @(negedge clk);
+    if (first_accept < 0) begin
+      fail("the request ports never became ready after reset");
+      drain();
+      return;
+    end
+    for (int index = 1; index < count; index++)
+      plan(1'(index % 2), local_request(series_id[index], $urandom(), 1'(index % 4 == 3)), first_accept + 2 * index,
+           series_kind[index]);
+    drain();
+  endtask
+
+  // WORKLOAD
+  // A round is a run of four-cycle groups with one request a cycle, and
+  // position k of a group goes to slice k. A slice therefore sees a request
+  // every fourth cycle and none waits for issue. A round opens and closes
+  // contexts in its first group and sends local requests to indices never
+  // created, at position 0, only in its last groups. By then the map writes
+  // and reclaims that the opens and closes raise are over, which would
+  // otherwise delay a map read or hold a response of slice 0 beyond the
+  // fixed latency.
+  //
+  // Slice 0 holds a single context, opened in set 0 by the first round. It
+  // takes way 0, where the swept map entries point, so those local requests
+  // meet a live context and are told from it by their ID. Its last update
+  // comes eight cycles before them. A slice issues at gaps of two or four
+  // and more, so at a gap of four an update delayed by a map write would
+  // delay every request behind it by the same cycle.
+  localparam int ROUNDS = 16;
+  localparam int GROUPS = 24;
+  localparam int NEVER_CREATED_GROUPS = 6;
+
+  function automatic int active_in(input int slice);
+    int count;
+    count = 0;
+    for (int index = 0; index < contexts; index++)
+      if (context_active[index] && context_slice[index] == slice)
+        count++;
+    return count;
+  endfunction
+
+  function automatic int pick_active(input int slice);
+    int count;
+    int pick;
+    count = active_in(slice);
+    if (count == 0)
+      return -1;
+    pick = $urandom_range(count - 1);
+    for (int index = 0; index < contexts; index++)
+      if (context_active[index] && context_slice[index] == slice) begin
+        if (pick == 0)
+          return index;
+        pick--;
+      end
+    return -1;
+  endfunction
+
+  function automatic void plan_round(input int round, input longint base);
+    longint   at;
+    bit       port;
+    int       index;
+    request_t request;
+    for (int group = 0; group < GROUPS; group++)
+      for (int position = 0; position < 4; position++) begin
+        at = base + 4 * group + position;
+        port = 1'((group + position) % 2);
+
+        if (position == 0 && group >= GROUPS - NEVER_CREATED_GROUPS) begin
+          plan(port, local_request(never_created_id(), $urandom(), 1'($urandom_range(3) == 0)), at,
+               KIND_NEVER_CREATED);
+        end else if (position == 0 && group == 0) begin
+          if (round == 0)
+            plan(port, key_request(fresh_key(0, 0), $urandom(), 1'b1, 1'b0), at, KIND_OPEN);
+        end else if (position == 0 && group == GROUPS - NEVER_CREATED_GROUPS - 1) begin
+          continue;
+        end else if (group == 0 && position == 1 + round % 3 && active_in(position) >= 2) begin
+          index = pick_active(position);
+          context_active[index] = 1'b0;
+          if (round % 2 == 0)
+            request = key_request(context_key[index], context_psn[index], 1'b0, 1'b1);
+          else
+            request = local_request(context_id[index], context_psn[index], 1'b1);
+          plan(port, request, at, KIND_CLOSE);
+        end else if (group == 0) begin
+          plan(port, key_request(fresh_key(position, -1), $urandom(), 1'b1, 1'b0), at, KIND_OPEN);
+        end else begin
+          index = pick_active(position);
+          if (index >= 0) begin
+            if ($urandom_range(1))
+              request = local_request(context_id[index], context_psn[index], 1'b0);
+            else
+              request = key_request(context_key[index], context_psn[index], 1'b0, 1'b0);
+            context_psn[index]++;
+            plan(port, request, at, KIND_UPDATE);
+          end
+        end
+      end
+  endfunction
+
+  task automatic workload();
+    longint start;
+    longint base;
+    start = cycle + 8;
+    for (int round = 0; round < ROUNDS; round++) begin
+      base = start + round * GROUPS * 4;
+      while (cycle + 4 < base)
+        @(negedge clk);
+      plan_round(round, base);
+    end
+    drain();
+  endtask
+
+  // POWER-UP GENERATIONS
+  // Every map entry of both copies starts with a random generation, while
+  // its valid bit and location stay unknown. The design never sets the
+  // generation, and an unknown one reaches every ID issued after power-up.
+  // The first reclaim then leaves the bound-ID count unknown, and an open
+  // that finds the free-ID queue empty leaves the slice credits unknown.
+  task automatic preset_generations();
+    for (int word = 0; word < 2048; word++) begin
+      `MAP_COPY0[word][3:0] = 4'($urandom());
+      `MAP_COPY0[word][20:17] = 4'($urandom());
+      `MAP_COPY1[word][3:0] = 4'($urandom());
+      `MAP_COPY1[word][20:17] = 4'($urandom());
+    end
+  endtask
+
+  // LOCAL REQUEST CASE
+  task automatic local_requests();
+    int count;
+    if (!$test$plusargs("unknown_generations"))
+      preset_generations();
+    driving = 1'b1;
+
+    // After power-up
+    series_id[0] = 16'h0000;
+    series_id[1] = 16'h5001;
+    series_id[2] = 16'ha002;
+    series_id[3] = 16'hf003;
+    series_id[4] = 16'h37fe;
+    series_id[5] = 16'hc7ff;
+    series_id[6] = 16'h0800;
+    series_id[7] = 16'h6ffe;
+    series_id[8] = 16'h9fff;
+    for (int index = 9; index < 32; index++)
+      series_id[index] = 16'($urandom());
+    for (int index = 0; index < 32; index++)
+      series_kind[index] = KIND_NEVER_CREATED;
+    send_series(32);
+
+    // Under a workload
+    workload();
+    repeat (400) @(negedge clk);
+
+    // After a core reset at minimum length
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    rst_n = 1'b1;
+    count = 0;
+    for (int index = 0; index < contexts && count < 48; index++) begin
+      series_id[count] = never_created_id();
+      series_kind[count] = KIND_NEVER_CREATED;
+      series_id[count + 1] = context_id[index];
+      series_kind[count + 1] = KIND_BEFORE_RESET;
+      count += 2;
+    end
+    send_series(count);
+
+    $display("local requests: %0d answered STALE as required, %0d others answered, %0d contexts created",
+             stale_answers, other_answers, contexts);
+    $display("results: accepted %0d duplicate %0d out_of_window %0d created %0d no_context %0d nack %0d closing %0d stale %0d notice %0d unknown %0d",
+             result_count[0], result_count[1], result_count[2], result_count[3], result_count[4], result_count[5],
+             result_count[6], result_count[7], result_count[8], unknown_results);
+    if (failures == 0 && local_failures == 0) begin
+      $display("PASS local requests after power-up, under a workload and after a core reset: %0d to indices without a context answered STALE at %0d cycles, no control output or slice credit unknown",
+               stale_answers, FIXED_LATENCY);
+      $finish;
+    end
+    $display("FAIL local requests after power-up, under a workload and after a core reset: %0d failed checks, %0d unknown control output or slice credit samples",
+             local_failures, failures);
+    $fatal(1);
+  endtask
+
   // RUN
   initial begin
     failures = 0;
     if (!$value$plusargs("cycles=%d", cycles))
       cycles = 5000;
+    if ($test$plusargs("local"))
+      local_requests();
     repeat (CORE_RESET_CYCLES + cycles) @(posedge clk);
     $display("after %0d clk cycles: req_rx_ready %b req_tx_ready %b rsp_a_valid %b rsp_b_valid %b ring_in_ready %b ring_out_valid %b",
              cycles, req_rx_ready, req_tx_ready, rsp_a_valid, rsp_b_valid, ring_in_ready, ring_out_valid);
--- a/tests/four_state/run.sh
+++ b/tests/four_state/run.sh
@@ -3,7 +3,7 @@
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
 rtl=${1:-$root/rtl}
-out=$root/build/four_state
+out=${FOUR_STATE_OUT:-$root/build/four_state}
 mkdir -p "$out"
 
 : "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts for the ASAP7 clock gate model}"
@@ -18,5 +18,10 @@
 iverilog -g2012 -s pdc_cache_x_tb -o "$out/pdc_cache_x_tb.vvp" \
   $packages $modules "$root"/models/*.sv "$cells" "$root/tests/four_state/pdc_cache_x_tb.sv"
 
+# IDLE, THEN LOCAL REQUESTS
+status=0
 vvp -n "$out/pdc_cache_x_tb.vvp" | tee "$out/pdc_cache_x_tb.log"
-grep -q '^PASS' "$out/pdc_cache_x_tb.log"
+grep -q '^PASS' "$out/pdc_cache_x_tb.log" || status=1
+vvp -n "$out/pdc_cache_x_tb.vvp" +local | tee "$out/pdc_cache_x_tb.local.log"
+grep -q '^PASS' "$out/pdc_cache_x_tb.local.log" || status=1
+exit $status
