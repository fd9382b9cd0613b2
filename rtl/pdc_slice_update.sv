// Stage B of the slice pipeline, where the window advances.
module pdc_slice_update
  import pdc_pkg::*;
  import pdc_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] position,
  input  lookup_t    lookup,
  output update_t    update
);

  // BITMAP SET
  logic [63:0] received;
  logic        duplicate;
  logic        at_base;

  assign received = lookup.window_update ? (64'd1 << lookup.offset) : 64'd0;
  assign duplicate = |(lookup.bitmap & received);
  assign at_base = lookup.window_update & (lookup.offset == 6'd0);

  // RUN FROM THE BASE
  // Bitmap bit 0 is clear between updates, so the window only moves when
  // the PSN lands on the base. The run is then counted on the stored bitmap
  // alone, which keeps the offset decode off this path.
  logic [63:0] filled;                  // bits 1 to i all set
  logic [6:0]  run;                     // 1 to 64

  always_comb begin
    filled = {lookup.bitmap[63:1], 1'b1};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--)
        filled[i] = filled[i] & filled[i-span];
    end
  end

  always_comb begin
    run = 7'd0;
    run[6] = filled[63];
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < (32 >> b); k++)
        run[b] = run[b] | (filled[k*(2 << b) + (1 << b) - 1] & ~filled[(k+1)*(2 << b) - 1]);
    end
  end

  // WINDOW ADVANCE
  // The shift takes the high run bits first because they settle first.
  logic [63:0] shifted;
  logic [63:0] bitmap;
  logic [31:0] advanced_base;
  logic [31:0] context_base;

  always_comb begin
    shifted = lookup.bitmap;
    for (int b = 6; b >= 0; b--) begin
      if (run[b])
        shifted = shifted >> (1 << b);
    end
  end

  // The upper base bits take a carry-select increment prepared from the
  // register, so only a 7-bit add follows the run.
  logic [7:0]  low_sum;
  logic [24:0] high_next;

  assign low_sum = {1'b0, lookup.base_psn[6:0]} + {1'b0, run};
  assign high_next = lookup.base_psn[31:7] + 25'd1;
  assign advanced_base = {low_sum[7] ? high_next : lookup.base_psn[31:7], low_sum[6:0]};
  assign bitmap = at_base ? shifted : (lookup.bitmap | received);
  assign context_base = at_base ? advanced_base : lookup.base_psn;

  // RESULT
  logic        below;                   // PSN at or over 2^31 behind the base
  logic [31:0] create_base;
  result_t     result;
  logic [15:0] response_id;
  logic [31:0] response_base;

  assign below = lookup.psn[31] ^ lookup.base_psn[31] ^ (lookup.psn[30:0] < lookup.base_psn[30:0]);
  assign create_base = lookup.psn + 32'd1;

  always_comb begin
    if (lookup.window_miss && below)
      result = RESULT_DUPLICATE;
    else if (lookup.window_update && duplicate)
      result = RESULT_DUPLICATE;
    else
      result = lookup.result;
  end

  always_comb begin
    response_id = 16'd0;
    response_base = 32'd0;
    if (lookup.report_context) begin
      response_id = lookup.id;
      response_base = context_base;
    end else if (lookup.report_request_id) begin
      response_id = lookup.request_id;
    end
    if (lookup.create)
      response_base = create_base;
  end

  // TAG WORD
  logic [3:0][31:0] old_slots;
  logic [3:0][31:0] tag_word;
  way_slot_t        slot;

  assign old_slots = lookup.tag_word;

  // The slot is picked and written back by comparing the way with each
  // index. A variable part-select here comes out of Yosys as a shift by a
  // negative amount that Verilator reads as zero, and Icarus rejects it on a
  // struct member.
  always_comb begin
    slot = '0;
    for (int w = 0; w < 4; w++) begin
      if (lookup.way == 2'(w))
        slot = old_slots[w];
    end
    slot.state = lookup.slot_state;
    if (lookup.create)
      slot.key_tag = lookup.key_tag;
    tag_word = old_slots;
    for (int w = 0; w < 4; w++) begin
      if (lookup.slot_write && (lookup.way == 2'(w)))
        tag_word[w] = slot;
    end
  end

  // NEXT UPDATE
  update_t next;

  always_comb begin
    next.tag_write = lookup.valid & lookup.slot_write;
    next.context_write = lookup.valid & (lookup.create | (lookup.window_update & ~duplicate));
    next.set = lookup.set;
    next.way = lookup.way;
    next.tag_word = tag_word;
    next.context_word.reserved = 16'd0;
    next.context_word.id = lookup.create ? lookup.request_id : lookup.id;
    next.context_word.base_psn = lookup.create ? create_base : context_base;
    next.context_word.bitmap = lookup.create ? 64'd0 : bitmap;
    next.response.valid = lookup.valid;
    next.response.completion = lookup.command;
    next.response.slice = position;
    next.response.set = lookup.set;
    next.response.way = lookup.way;
    next.response.freed = lookup.freed;
    next.response.unused_id_valid = lookup.unused_id_valid;
    next.response.unused_id = lookup.request_id;
    next.response.response.tag = lookup.request_tag;
    next.response.response.result = result;
    next.response.response.port = lookup.port;
    next.response.response.local_pdc_id = response_id;
    next.response.response.base_psn = response_base;
    next.response.response.advance = lookup.create ? 7'd1 : (at_base ? run : 7'd0);
    next.response.response.reserved = 4'd0;
  end

  // STAGE B REGISTER
  logic                  tag_write;
  logic                  context_write;
  logic                  response_valid;
  logic [7:0]            set;
  logic [1:0]            way;
  logic [127:0]          stored_tag_word;
  context_t              context_word;
  logic [LANE_RSP_W-2:0] response_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      context_write <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      tag_write <= next.tag_write;
      context_write <= next.context_write;
      response_valid <= next.response.valid;
    end
  end

  always_ff @(posedge clk) begin
    set <= next.set;
    way <= next.way;
    stored_tag_word <= next.tag_word;
    context_word <= next.context_word;
    response_word <= next.response[LANE_RSP_W-2:0];
  end

  assign update.tag_write = tag_write;
  assign update.context_write = context_write;
  assign update.set = set;
  assign update.way = way;
  assign update.tag_word = stored_tag_word;
  assign update.context_word = context_word;
  assign update.response = {response_valid, response_word};

endmodule
