// Reverse-map engine for local reads, ordered map operations and the reset sweep.
module pdc_top_revmap
  import pdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  init_done,

  // LOCAL READS, copy 0 for receive and copy 1 for transmit
  input  logic [1:0]            read_waiting,
  input  logic [1:0][10:0]      read_address,
  output logic [1:0]            read_grant,
  input  logic [1:0][11:0]      lookup_index,
  output logic [1:0][11:0]      lookup_location,   // slice, set and way

  // OPERATIONS
  input  logic [1:0]            create_valid,
  input  logic [1:0][11:0]      create_index,
  input  map_entry_t [1:0]      create_entry,
  output logic                  create_done,
  input  logic                  clear_valid,
  input  local_id_t             clear_id,
  output logic                  clear_done,
  input  logic                  generation_request,
  input  logic [11:0]           generation_index,
  output logic                  generation_taken,
  output logic                  generation_valid,
  output local_id_t             generation_id,

  // MACROS
  output logic [1:0]            macro_enable,
  output logic                  macro_write,
  output logic [1:0][10:0]      macro_address,
  output logic [38:0]           macro_write_data,
  input  logic [1:0][38:0]      macro_read_data
);

  localparam int QUEUE_DEPTH_OPS = 9;   // eight held IDs can each be a create, plus one clear
  localparam int OP_W = 1 + 12 + $bits(map_entry_t);

  typedef struct packed {
    logic        clear;                 // 0 create, 1 clear
    logic [11:0] index;
    map_entry_t  entry;                 // new entry of a create, generation to match of a clear
  } map_operation_t;

  typedef enum logic [1:0] {
    KIND_CREATE,
    KIND_CLEAR,
    KIND_GENERATION,
    KIND_INIT
  } kind_t;

  function automatic map_entry_t retire(input map_entry_t old);
    map_entry_t result;
    result = old;
    result.valid = 1'b0;
    result.generation = old.generation + 4'd1;
    return result;
  endfunction

  // OPERATION QUEUE
  logic [2:0][OP_W-1:0]                 push_data;
  logic [0:0][OP_W-1:0]                 queue_head;
  logic [QUEUE_DEPTH_OPS-1:0][OP_W-1:0] queue_slots;
  logic [QUEUE_DEPTH_OPS-1:0]           queue_valid;
  logic [3:0]                           queue_count;
  map_operation_t                       head;
  logic                                 launch_queue;

  always_comb begin
    map_operation_t operation;
    for (int p = 0; p < 2; p++) begin
      operation.clear = 1'b0;
      operation.index = create_index[p];
      operation.entry = create_entry[p];
      push_data[p] = operation;
    end
    operation.clear = 1'b1;
    operation.index = clear_id.index;
    operation.entry = '0;
    operation.entry.generation = clear_id.generation;
    push_data[2] = operation;
  end

  pdc_top_queue #(
    .WIDTH  (OP_W),
    .DEPTH  (QUEUE_DEPTH_OPS),
    .PUSHES (3),
    .POPS   (1)
  ) u_operations (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid ({clear_valid, create_valid}),
    .push_data  (push_data),
    .pop_count  (launch_queue),
    .head       (queue_head),
    .slots      (queue_slots),
    .slot_valid (queue_valid),
    .count      (queue_count)
  );

  assign head = queue_head[0];

  // LAUNCH
  logic        op_valid_q;
  kind_t       op_kind_q;
  logic [11:0] op_index_q;
  map_entry_t  op_entry_q;
  logic        op_copy_q;
  logic        init_active_q;
  logic [10:0] init_word_q;
  logic        init_done_q;
  logic        write_slot;
  logic        launch_init;
  logic        launch_generation;
  logic        launch;
  logic        launch_copy;
  kind_t       launch_kind;
  logic [11:0] launch_index;

  // The next operation may read in the second cycle of a generation read,
  // which writes nothing.
  assign write_slot = op_valid_q & (op_kind_q != KIND_GENERATION);
  assign launch_init = ~write_slot & init_active_q;
  assign launch_queue = ~write_slot & ~init_active_q & (queue_count != 4'd0);
  assign launch_generation = ~write_slot & ~init_active_q & (queue_count == 4'd0) & generation_request;
  assign launch = launch_init | launch_queue | launch_generation;
  assign launch_copy = read_waiting[0] & ~read_waiting[1];

  always_comb begin
    if (launch_init) begin
      launch_kind = KIND_INIT;
      launch_index = {init_word_q, 1'b0};
    end else if (launch_queue) begin
      if (head.clear)
        launch_kind = KIND_CLEAR;
      else
        launch_kind = KIND_CREATE;
      launch_index = head.index;
    end else begin
      launch_kind = KIND_GENERATION;
      launch_index = generation_index;
    end
  end

  assign generation_taken = launch_generation;
  assign create_done = launch_queue & ~head.clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      init_active_q <= 1'b1;
      init_word_q <= '0;
      init_done_q <= 1'b0;
    end else begin
      op_valid_q <= launch;
      if (launch_init) begin
        init_word_q <= init_word_q + 11'd1;
        if (init_word_q == 11'h7ff)
          init_active_q <= 1'b0;
      end
      if (op_valid_q & (op_kind_q == KIND_INIT) & (op_index_q[11:1] == 11'h7ff))
        init_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      op_kind_q <= launch_kind;
      op_index_q <= launch_index;
      op_entry_q <= head.entry;
      op_copy_q <= launch_copy;
    end
  end

  assign init_done = init_done_q;

  // SECOND CYCLE, MERGE AND WRITE BACK
  logic [33:0] old_word;
  map_entry_t  old_low;
  map_entry_t  old_high;
  map_entry_t  old_entry;
  map_entry_t  new_entry;
  logic        clear_match;
  logic        write_now;

  assign old_word = op_copy_q ? macro_read_data[1][33:0] : macro_read_data[0][33:0];
  assign old_low = old_word[16:0];
  assign old_high = old_word[33:17];
  assign old_entry = op_index_q[0] ? old_high : old_low;
  assign clear_match = old_entry.valid & (old_entry.generation == op_entry_q.generation);

  always_comb begin
    new_entry = op_entry_q;
    if (op_kind_q == KIND_CLEAR)
      new_entry = retire(old_entry);
    if (op_kind_q == KIND_INIT)
      macro_write_data = {5'b0, retire(old_high), retire(old_low)};
    else if (op_index_q[0])
      macro_write_data = {5'b0, new_entry, old_low};
    else
      macro_write_data = {5'b0, old_high, new_entry};
  end

  assign write_now = write_slot & ((op_kind_q != KIND_CLEAR) | clear_match);
  assign macro_write = write_now;

  assign clear_done = op_valid_q & (op_kind_q == KIND_CLEAR);
  assign generation_valid = op_valid_q & (op_kind_q == KIND_GENERATION);
  assign generation_id = {old_entry.generation, op_index_q};

  // MACRO PORTS
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic launch_here;
      launch_here = launch & (launch_copy == p[0]);
      read_grant[p] = ~write_slot & ~launch_here;
      macro_enable[p] = launch_here | write_now | (read_waiting[p] & read_grant[p]);
      if (write_slot)
        macro_address[p] = op_index_q[11:1];
      else if (launch_here)
        macro_address[p] = launch_index[11:1];
      else
        macro_address[p] = read_address[p];
    end
  end

  // CREATE FORWARDING
  map_entry_t [1:0] read_low;
  map_entry_t [1:0] read_high;

  assign read_low[0] = macro_read_data[0][16:0];
  assign read_high[0] = macro_read_data[0][33:17];
  assign read_low[1] = macro_read_data[1][16:0];
  assign read_high[1] = macro_read_data[1][33:17];

  // A create that has not yet been written supplies the entry for a local
  // read of its index, because the new ID can reach a port first.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      map_entry_t     forward;
      logic           hit;
      map_operation_t queued;
      logic [11:0]    index;
      index = lookup_index[p];
      forward = '0;
      hit = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH_OPS; j++) begin
        queued = queue_slots[j];
        if (queue_valid[j] && ~queued.clear && (queued.index == index)) begin
          hit = 1'b1;
          forward = forward | queued.entry;
        end
      end
      if (op_valid_q && (op_kind_q == KIND_CREATE) && (op_index_q == index)) begin
        hit = 1'b1;
        forward = forward | op_entry_q;
      end
      if (!hit && index[0])
        forward = read_high[p];
      else if (!hit)
        forward = read_low[p];
      lookup_location[p] = {forward.slice, forward.set, forward.way};
    end
  end

endmodule
