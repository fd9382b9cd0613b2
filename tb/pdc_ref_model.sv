package pdc_ref_model_pkg;

  import pdc_pkg::*;

  localparam int LOCATIONS = SLICES * SETS;
  localparam int IDS = 4096;
  localparam int FIXED_LATENCY = 16;

  // A request accepted this many cycles before a close notice was taken, with
  // no stall on its way, reaches the slice ahead of the notice's free-way
  // command, so it still finds the way closing.
  localparam int NOTICE_MARGIN = 6;

  // CONTEXT RECORD
  class pdc_ref_context;
    logic [39:0] key;
    int          location;              // slice * SETS + set
    logic [15:0] id;
    logic [31:0] base;
    logic [63:0] bitmap;
    bit          closing;
    longint      notice_cycle;
  endclass

  // ONE ACCEPTABLE ANSWER
  typedef enum {
    EFFECT_NONE,
    EFFECT_UPDATE,
    EFFECT_NOTICE,
    EFFECT_CREATE,
    EFFECT_FREE
  } effect_e;

  class pdc_ref_outcome;
    result_t        result;
    bit             any_id;             // a create's ID is the design's choice
    logic [15:0]    id;
    logic [31:0]    base;
    logic [6:0]     advance;
    effect_e        effect;
    logic [63:0]    bitmap;
    pdc_ref_context targets[$];
  endclass

  // MODEL
  class pdc_ref_model;
    int             ways;
    pdc_ref_context sets[LOCATIONS][$];
    pdc_ref_context by_index[int];
    logic [15:0]    generations[IDS];   // possible map generations, one bit each, zero when unknown
    bit             issued[IDS];        // index seen in a create since the last core reset
    int             live;               // contexts bound to an ID
    int             closing;            // of which closing, reclaim not yet seen
    int             creates;
    string          message;
    logic [9:0]     low_bits_for[1024]; // inverse of the CRC of the key's low ten bits

    function new();
      ways = WAYS;
      live = 0;
      closing = 0;
      creates = 0;
      foreach (generations[index])
        generations[index] = '0;
      foreach (issued[index])
        issued[index] = 1'b0;
      for (int low = 0; low < 1024; low++)
        low_bits_for[crc10({30'd0, low[9:0]})] = low[9:0];
    endfunction

    // HASH AND PLACEMENT

    // Long division of the key followed by ten zeros, kept apart from the
    // shift-register form used in the RTL.
    static function logic [9:0] crc10(logic [39:0] key);
      logic [49:0] remainder;
      remainder = {key, 10'd0};
      for (int position = 49; position >= 10; position--)
        if (remainder[position])
          remainder[position -: 11] = remainder[position -: 11] ^ 11'h633;
      return remainder[9:0];
    endfunction

    static function int location_of(logic [39:0] key);
      return int'(crc10(key));
    endfunction

    // The CRC is linear with a zero start, so the low ten bits can be solved
    // for any location once the upper thirty are fixed.
    function logic [39:0] key_at(int location, logic [29:0] upper);
      logic [39:0] key;
      key = {upper, 10'd0};
      key[9:0] = low_bits_for[crc10(key) ^ location[9:0]];
      return key;
    endfunction

    // LOOK-UPS
    function pdc_ref_context find_id(logic [15:0] id);
      if (by_index.exists(int'(id[11:0])) && by_index[int'(id[11:0])].id == id)
        return by_index[int'(id[11:0])];
      return null;
    endfunction

    function pdc_ref_context find_active(logic [39:0] key);
      int location;
      location = location_of(key);
      foreach (sets[location][way])
        if (sets[location][way].key == key && !sets[location][way].closing)
          return sets[location][way];
      return null;
    endfunction

    function int occupancy(int location);
      return sets[location].size();
    endfunction

    // A closing context that a request must still find closing.
    function bit surely_closing(pdc_ref_context target, longint accept_cycle, longint taken_cycle);
      return target.closing
             && taken_cycle - accept_cycle == FIXED_LATENCY
             && accept_cycle <= target.notice_cycle - NOTICE_MARGIN;
    endfunction

    // OUTCOMES
    function pdc_ref_outcome answer(result_t result, logic [15:0] id, logic [31:0] base,
                                    logic [6:0] advance, effect_e effect);
      pdc_ref_outcome outcome;
      outcome = new();
      outcome.result = result;
      outcome.any_id = 1'b0;
      outcome.id = id;
      outcome.base = base;
      outcome.advance = advance;
      outcome.effect = effect;
      outcome.bitmap = '0;
      return outcome;
    endfunction

    // Window test and advance past the run of received PSNs
    function pdc_ref_outcome update(pdc_ref_context target, logic [31:0] psn);
      pdc_ref_outcome outcome;
      logic [31:0] offset;
      logic [63:0] bitmap;
      int run;
      offset = psn - target.base;
      if (offset[31])
        return answer(RESULT_DUPLICATE, target.id, target.base, 7'd0, EFFECT_NONE);
      if (offset >= 64)
        return answer(RESULT_OUT_OF_WINDOW, target.id, target.base, 7'd0, EFFECT_NONE);
      if (target.bitmap[offset[5:0]])
        return answer(RESULT_DUPLICATE, target.id, target.base, 7'd0, EFFECT_NONE);

      bitmap = target.bitmap;
      bitmap[offset[5:0]] = 1'b1;
      run = 0;
      while (run < 64 && bitmap[run])
        run++;
      bitmap = run == 64 ? 64'd0 : bitmap >> run;

      outcome = answer(RESULT_ACCEPTED, target.id, target.base + 32'(run), 7'(run), EFFECT_UPDATE);
      outcome.bitmap = bitmap;
      outcome.targets.push_back(target);
      return outcome;
    endfunction

    function pdc_ref_outcome open_context(pdc_ref_context target, request_t request);
      pdc_ref_outcome outcome;
      if (request.close) begin
        outcome = answer(RESULT_CLOSE_NOTICE, target.id, target.base, 7'd0, EFFECT_NOTICE);
        outcome.targets.push_back(target);
        return outcome;
      end
      return update(target, request.psn);
    endfunction

    // Every allowed answer, given what is not yet known about the reclaims in
    // flight.
    function void allowed(request_t request, longint accept_cycle, longint taken_cycle,
                          ref pdc_ref_outcome options[$]);
      pdc_ref_outcome outcome;
      pdc_ref_context target;
      pdc_ref_context active;
      pdc_ref_context closings[$];
      logic [39:0] key;
      int location;
      int doubtful;
      bit any_sure;

      options.delete();

      // Local requests
      if (request.local_id) begin
        target = find_id(request.pdc_id);
        if (target == null) begin
          options.push_back(answer(RESULT_STALE, request.pdc_id, 32'd0, 7'd0, EFFECT_NONE));
          return;
        end
        if (!target.closing) begin
          options.push_back(open_context(target, request));
          return;
        end
        options.push_back(answer(RESULT_CLOSING, target.id, target.base, 7'd0, EFFECT_NONE));
        if (!surely_closing(target, accept_cycle, taken_cycle)) begin
          outcome = answer(RESULT_STALE, request.pdc_id, 32'd0, 7'd0, EFFECT_FREE);
          outcome.targets.push_back(target);
          options.push_back(outcome);
        end
        return;
      end

      // Key requests
      key = {request.fabric_address, request.pdc_id};
      location = location_of(key);
      active = null;
      doubtful = 0;
      foreach (sets[location][way]) begin
        target = sets[location][way];
        if (target.closing && !surely_closing(target, accept_cycle, taken_cycle))
          doubtful++;
        if (target.key == key) begin
          if (target.closing)
            closings.push_back(target);
          else
            active = target;
        end
      end

      if (active != null) begin
        options.push_back(open_context(active, request));
        return;
      end

      if (request.close || !request.first) begin
        any_sure = 1'b0;
        foreach (closings[index]) begin
          options.push_back(answer(RESULT_CLOSING, closings[index].id, closings[index].base, 7'd0,
                                   EFFECT_NONE));
          if (surely_closing(closings[index], accept_cycle, taken_cycle))
            any_sure = 1'b1;
        end
        if (!any_sure) begin
          outcome = answer(RESULT_NO_CONTEXT, 16'd0, 32'd0, 7'd0, EFFECT_FREE);
          foreach (closings[index])
            outcome.targets.push_back(closings[index]);
          options.push_back(outcome);
        end
        return;
      end

      // First packet of a peer with no active context
      if (occupancy(location) - doubtful < ways && live - closing < IDS) begin
        outcome = answer(RESULT_CREATED, 16'd0, request.psn + 32'd1, 7'd1, EFFECT_CREATE);
        outcome.any_id = 1'b1;
        options.push_back(outcome);
      end
      if (occupancy(location) >= ways || live >= IDS)
        options.push_back(answer(RESULT_NACK_RESOURCE, 16'd0, 32'd0, 7'd0, EFFECT_NONE));
    endfunction

    // STATE CHANGES
    function void release_context(pdc_ref_context target);
      int location;
      int index;
      location = target.location;
      index = int'(target.id[11:0]);
      foreach (sets[location][way])
        if (sets[location][way] == target) begin
          sets[location].delete(way);
          break;
        end
      by_index.delete(index);
      live--;
      if (target.closing)
        closing--;
      generations[index] = 16'd1 << (target.id[15:12] + 4'd1);
    endfunction

    function bit create(request_t request, logic [15:0] id, longint accept_cycle, longint taken_cycle);
      pdc_ref_context target;
      pdc_ref_context oldest;
      logic [39:0] key;
      int index;
      int location;

      key = {request.fabric_address, request.pdc_id};
      location = location_of(key);
      index = int'(id[11:0]);

      // ID liveness
      if (by_index.exists(index)) begin
        target = by_index[index];
        if (!target.closing || surely_closing(target, accept_cycle, taken_cycle)) begin
          message = $sformatf("new ID %04h while ID %04h of index %0d is still bound", id, target.id, index);
          return 1'b0;
        end
        release_context(target);
      end

      // Generation
      if (generations[index] != 16'd0 && !generations[index][id[15:12]]) begin
        message = $sformatf("new ID %04h has generation %0d, map allows mask %04h", id, id[15:12],
                            generations[index]);
        return 1'b0;
      end

      // A way of the set must have been freed by a reclaim in flight
      if (occupancy(location) >= ways) begin
        oldest = null;
        foreach (sets[location][way])
          if (sets[location][way].closing
              && !surely_closing(sets[location][way], accept_cycle, taken_cycle)
              && (oldest == null || sets[location][way].notice_cycle < oldest.notice_cycle))
            oldest = sets[location][way];
        if (oldest == null) begin
          message = $sformatf("create in full set %0d", location);
          return 1'b0;
        end
        release_context(oldest);
      end

      target = new();
      target.key = key;
      target.location = location;
      target.id = id;
      target.base = request.psn + 32'd1;
      target.bitmap = '0;
      target.closing = 1'b0;
      target.notice_cycle = 0;
      sets[location].push_back(target);
      by_index[index] = target;
      generations[index] = 16'd1 << id[15:12];
      issued[index] = 1'b1;
      live++;
      creates++;
      return 1'b1;
    endfunction

    function bit apply(pdc_ref_outcome outcome, request_t request, logic [15:0] id,
                       longint accept_cycle, longint taken_cycle);
      case (outcome.effect)
        EFFECT_UPDATE: begin
          outcome.targets[0].base = outcome.base;
          outcome.targets[0].bitmap = outcome.bitmap;
        end
        EFFECT_NOTICE: begin
          outcome.targets[0].closing = 1'b1;
          outcome.targets[0].notice_cycle = taken_cycle;
          generations[int'(outcome.targets[0].id[11:0])] |= 16'd1 << (outcome.targets[0].id[15:12] + 4'd1);
          closing++;
        end
        EFFECT_FREE: begin
          foreach (outcome.targets[index])
            release_context(outcome.targets[index]);
        end
        EFFECT_CREATE: begin
          return create(request, id, accept_cycle, taken_cycle);
        end
        default: ;
      endcase
      return 1'b1;
    endfunction

    // CHECK
    static function string show(result_t result, logic [15:0] id, logic [31:0] base, logic [6:0] advance);
      return $sformatf("%s id %04h base %08h advance %0d", result.name(), id, base, advance);
    endfunction

    function bit check(request_t request, longint accept_cycle, longint taken_cycle, response_t response);
      pdc_ref_outcome options[$];
      string expected;
      allowed(request, accept_cycle, taken_cycle, options);

      foreach (options[index])
        if (options[index].result == response.result
            && (options[index].any_id || options[index].id == response.local_pdc_id)
            && options[index].base == response.base_psn
            && options[index].advance == response.advance)
          return apply(options[index], request, response.local_pdc_id, accept_cycle, taken_cycle);

      expected = "";
      foreach (options[index])
        expected = {expected, index == 0 ? "" : " or ",
                    show(options[index].result, options[index].id, options[index].base,
                         options[index].advance)};
      message = $sformatf("expected %s, seen %s", expected,
                          show(response.result, response.local_pdc_id, response.base_psn,
                               response.advance));
      return 1'b0;
    endfunction

    // Every reclaim in flight has finished.
    function void settle();
      pdc_ref_context pending[$];
      foreach (sets[location])
        foreach (sets[location][way])
          if (sets[location][way].closing)
            pending.push_back(sets[location][way]);
      foreach (pending[index])
        release_context(pending[index]);
    endfunction

    // A core reset forgets every context and advances every map generation.
    function void core_reset();
      foreach (sets[location])
        sets[location].delete();
      by_index.delete();
      live = 0;
      closing = 0;
      foreach (generations[index]) begin
        generations[index] = {generations[index][14:0], generations[index][15]};
        issued[index] = 1'b0;
      end
    endfunction

  endclass

endpackage
