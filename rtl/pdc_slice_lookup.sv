// Issue register and stage A of the slice pipeline.
module pdc_slice_lookup
  import pdc_pkg::*;
  import pdc_slice_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          issue,
  input  lane_request_t issue_request,
  input  logic [127:0]  tag_read,
  input  logic [127:0]  context_read [4],
  /* verilator lint_off UNUSEDSIGNAL */
  input  update_t       update,           // stage B register, for the bypass
  /* verilator lint_on UNUSEDSIGNAL */
  output lookup_t       lookup
);

  // ISSUE REGISTER
  // The opcode and slice fields end at the station and are left unread.
  logic          request_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  lane_request_t request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          bypass;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= issue;
  end

  // The bypass select is settled at issue, from the lookup then in stage A,
  // because it drives 640 mux legs right behind the macro read.
  always_ff @(posedge clk) begin
    request <= issue_request;
    bypass <= lookup.valid & (lookup.set == issue_request.set);
  end

  // BYPASS
  logic [127:0]   tag_word;
  context_t [3:0] context_word;

  assign tag_word = bypass ? update.tag_word : tag_read;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (bypass && update.context_write && update.way == 2'(w))
        context_word[w] = update.context_word;
      else
        context_word[w] = context_read[w];
    end
  end

  // WAY MATCH
  way_slot_t [3:0] slot;
  logic [3:0]      active_hit;
  logic [3:0]      closing_hit;
  logic [3:0]      free;
  logic [3:0]      named;
  logic [3:0]      owner;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      slot[w] = tag_word[32*w +: 32];
      named[w] = (request.way == 2'(w)) && (w < WAYS);
      owner[w] = (context_word[w].id == request.id);
      if (w < WAYS) begin
        active_hit[w] = (slot[w].state == WAY_ACTIVE) && (slot[w].key_tag == request.key_tag);
        closing_hit[w] = (slot[w].state == WAY_CLOSING) && (slot[w].key_tag == request.key_tag);
        free[w] = (slot[w].state == WAY_FREE);
      end else begin
        active_hit[w] = 1'b0;
        closing_hit[w] = 1'b0;
        free[w] = 1'b0;
      end
    end
  end

  // LOWEST WAYS
  // At most one way is active for a key, so only closing and free ways need
  // a priority.
  logic [3:0] closing_first;
  logic [3:0] free_first;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      closing_first[w] = closing_hit[w];
      free_first[w] = free[w];
      for (int lower = 0; lower < w; lower++) begin
        if (closing_hit[lower])
          closing_first[w] = 1'b0;
        if (free[lower])
          free_first[w] = 1'b0;
      end
    end
  end

  // NAMED WAY
  logic named_active;
  logic named_closing;
  logic named_owner;

  assign named_owner = |(named & owner);

  always_comb begin
    named_active = 1'b0;
    named_closing = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (named[w] && slot[w].state == WAY_ACTIVE)
        named_active = 1'b1;
      if (named[w] && slot[w].state == WAY_CLOSING)
        named_closing = 1'b1;
    end
  end

  // WINDOW TEST
  // The window holds the PSN when the upper 26 bits of PSN and base differ
  // by the borrow of the lower six. This avoids a 32-bit carry behind the
  // macro read, and stage B tells a duplicate below the window from one
  // beyond it.
  logic [25:0] psn_high_less;
  logic [5:0]  offset [4];
  logic [3:0]  borrow;
  logic [3:0]  in_window;

  assign psn_high_less = request.psn[31:6] - 26'd1;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      {borrow[w], offset[w]} = {1'b0, request.psn[5:0]} - {1'b0, context_word[w].base_psn[5:0]};
      if (borrow[w])
        in_window[w] = (context_word[w].base_psn[31:6] == psn_high_less);
      else
        in_window[w] = (context_word[w].base_psn[31:6] == request.psn[31:6]);
    end
  end

  // CASES
  logic key;
  logic any_active;
  logic local_active;
  logic local_closing;
  logic local_stale;
  logic key_new;
  logic create;
  logic key_closing;
  logic hit_active;
  logic close_notice;
  logic update_window;
  logic freeable;

  assign key = ~request.command & ~request.local_id;
  assign any_active = |active_hit;
  assign local_active = request.local_id & ~request.command & named_active & named_owner;
  assign local_closing = request.local_id & ~request.command & named_closing & named_owner;
  assign local_stale = request.local_id & ~request.command & ~local_active & ~local_closing;
  assign key_new = key & ~any_active & request.first & ~request.close;
  assign create = key_new & request.id_valid & (|free);
  assign key_closing = key & ~any_active & ~key_new & (|closing_hit);
  assign hit_active = local_active | (key & any_active);
  assign close_notice = hit_active & request.close;
  assign update_window = hit_active & ~request.close;
  assign freeable = request.command & named_closing & named_owner;

  // WAY SELECT
  logic [3:0] context_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] way_select;               // one-hot, way 0 encodes as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] way;

  assign context_select = key ? (active_hit | ({4{~any_active}} & closing_first)) : named;

  always_comb begin
    if (request.command || local_active || local_closing)
      way_select = named;
    else if (key && any_active)
      way_select = active_hit;
    else if (create)
      way_select = free_first;
    else if (key_closing)
      way_select = closing_first;
    else
      way_select = 4'b0000;
    way = {way_select[3] | way_select[2], way_select[3] | way_select[1]};
  end

  // SELECTED CONTEXT
  logic        selected_in_window;
  logic [5:0]  selected_offset;
  context_t    selected_context;

  always_comb begin
    selected_in_window = 1'b0;
    selected_offset = 6'd0;
    selected_context = '0;
    for (int w = 0; w < 4; w++) begin
      if (context_select[w]) begin
        selected_in_window = selected_in_window | in_window[w];
        selected_offset = selected_offset | offset[w];
        selected_context = selected_context | context_word[w];
      end
    end
  end

  // RESULT
  result_t result;

  always_comb begin
    if (update_window && selected_in_window)
      result = RESULT_ACCEPTED;
    else if (update_window)
      result = RESULT_OUT_OF_WINDOW;
    else if (close_notice)
      result = RESULT_CLOSE_NOTICE;
    else if (local_closing || key_closing)
      result = RESULT_CLOSING;
    else if (local_stale)
      result = RESULT_STALE;
    else if (create)
      result = RESULT_CREATED;
    else if (key_new)
      result = RESULT_NACK_RESOURCE;
    else
      result = RESULT_NO_CONTEXT;
  end

  // NEXT LOOKUP
  lookup_t next;

  always_comb begin
    next.valid = request_valid;
    next.command = request.command;
    next.port = request.port;
    next.set = request.set;
    next.way = way;
    next.result = result;
    next.window_update = update_window & selected_in_window;
    next.window_miss = update_window & ~selected_in_window;
    next.offset = selected_offset;
    next.create = create;
    next.report_context = hit_active | local_closing | key_closing;
    next.report_request_id = request.command | local_stale | create;
    next.slot_write = freeable | close_notice | create;
    next.slot_state = way_state_t'(create ? WAY_ACTIVE : (close_notice ? WAY_CLOSING : WAY_FREE));
    next.key_tag = request.key_tag;
    next.freed = freeable;
    next.unused_id_valid = key & request.first & ~request.close & request.id_valid & ~create;
    next.request_id = request.id;
    next.psn = request.psn;
    next.request_tag = request.tag;
    next.tag_word = tag_word;
    next.id = selected_context.id;
    next.base_psn = selected_context.base_psn;
    next.bitmap = selected_context.bitmap;
  end

  // STAGE A REGISTER
  logic                       lookup_valid;
  logic [$bits(lookup_t)-2:0] lookup_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= next.valid;
  end

  always_ff @(posedge clk) begin
    lookup_word <= next[$bits(lookup_t)-2:0];
  end

  assign lookup = {lookup_valid, lookup_word};

endmodule
