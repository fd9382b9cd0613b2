// Free bitmap, refill engine and free-ID queue.
module pdc_top_freeid
  import pdc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                fill_done,

  // FREE BITMAP MACRO
  output logic                bitmap_read_enable,
  output logic [5:0]          bitmap_read_address,
  input  logic [63:0]         bitmap_read_data,
  output logic                bitmap_write_enable,
  output logic [5:0]          bitmap_write_address,
  output logic [63:0]         bitmap_write_data,
  output logic [63:0]         bitmap_write_mask,

  // GENERATION READ
  output logic                generation_request,
  output logic [11:0]         generation_index,
  input  logic                generation_taken,
  input  logic                generation_valid,
  input  local_id_t           generation_id,
  input  logic                create_done,

  // RETURNS
  input  logic                set_valid,
  input  logic [11:0]         set_index,
  output logic                set_taken,
  input  logic [1:0]          unused_valid,
  input  local_id_t [1:0]     unused_id,

  // BINDING
  input  logic [1:0]          created,
  input  logic [1:0]          freed,
  output logic [12:0]         bound_count,
  output logic                all_bound,

  // QUEUE
  input  logic [1:0]          take_count,
  output logic [3:0]          queue_level,
  output local_id_t [1:0]     queue_head
);

  localparam int HELD_LIMIT = 8;        // IDs out of the bitmap and not yet in the map

  typedef enum logic [1:0] {
    ROW_EMPTY,
    ROW_READING,
    ROW_LOADED
  } row_state_t;

  // INITIAL FILL
  logic       fill_active_q;
  logic [5:0] fill_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active_q <= 1'b1;
      fill_row_q <= '0;
    end else if (fill_active_q) begin
      fill_row_q <= fill_row_q + 6'd1;
      if (fill_row_q == 6'd63)
        fill_active_q <= 1'b0;
    end
  end

  assign fill_done = ~fill_active_q;

  // ROW AND BIT SELECTION
  logic [63:0] summary_q;
  row_state_t  row_state_q;
  logic [5:0]  row_q;
  logic [63:0] buffer_q;
  logic        candidate_valid_q;
  logic [11:0] candidate_q;
  logic [3:0]  held_q;
  logic [5:0]  first_row;
  logic [5:0]  first_bit;
  logic [63:0] pick_mask;
  logic        set_write;
  logic [63:0] set_mask;
  logic        row_read;
  logic        pick;

  // Search by byte and then within the byte. A flat 64-bit search maps to a
  // long ripple chain.
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] result;
    result = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        result = 3'(i);
    end
    return result;
  endfunction

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0]      occupied;
    logic [2:0]      byte_index;
    logic [7:0][7:0] bytes;
    bytes = bits;
    for (int b = 0; b < 8; b++)
      occupied[b] = |bytes[b];
    byte_index = lowest_of_eight(occupied);
    return {byte_index, lowest_of_eight(bytes[byte_index])};
  endfunction

  assign first_row = lowest_set(summary_q);
  assign first_bit = lowest_set(buffer_q);

  assign pick_mask = 64'd1 << first_bit;
  assign set_mask = 64'd1 << set_index[5:0];

  // The reclaim sets have the write port ahead of the refill, and a row is
  // read only in a cycle without a write.
  assign set_write = ~fill_active_q & set_valid;
  assign set_taken = set_write;
  assign row_read = ~fill_active_q & ~set_valid & (row_state_q == ROW_EMPTY) & (|summary_q);
  assign pick = ~fill_active_q & ~set_valid & (row_state_q == ROW_LOADED) & (|buffer_q)
              & (~candidate_valid_q | generation_taken) & (int'(held_q) < HELD_LIMIT);

  // BITMAP PORTS
  assign bitmap_read_enable = row_read;
  assign bitmap_read_address = first_row;
  assign bitmap_write_enable = fill_active_q | set_write | pick;

  always_comb begin
    if (fill_active_q) begin
      bitmap_write_address = fill_row_q;
      bitmap_write_data = '1;
      bitmap_write_mask = '1;
    end else if (set_write) begin
      bitmap_write_address = set_index[11:6];
      bitmap_write_data = '1;
      bitmap_write_mask = set_mask;
    end else begin
      bitmap_write_address = row_q;
      bitmap_write_data = '0;
      bitmap_write_mask = pick_mask;
    end
  end

  // ROW BUFFER
  // A bit set in the loaded row also goes into the buffer, which stands in
  // for the macro row.
  logic        merge_hit;
  logic [63:0] merge;
  logic [63:0] buffer_next;

  assign merge_hit = set_write & (set_index[11:6] == row_q);
  assign merge = merge_hit ? set_mask : '0;

  always_comb begin
    if (row_state_q == ROW_READING)
      buffer_next = bitmap_read_data | merge;
    else if (pick)
      buffer_next = (buffer_q & ~pick_mask) | merge;
    else
      buffer_next = buffer_q | merge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_q <= '0;
      row_state_q <= ROW_EMPTY;
      candidate_valid_q <= 1'b0;
      held_q <= '0;
    end else begin
      if (fill_active_q)
        summary_q[fill_row_q] <= 1'b1;

      // An emptied row is retired one cycle after its last pick, which keeps
      // the 64-bit zero test off the pick path.
      case (row_state_q)
        ROW_EMPTY: begin
          if (row_read)
            row_state_q <= ROW_READING;
        end
        ROW_READING: begin
          row_state_q <= ROW_LOADED;
        end
        default: begin
          if (~(|buffer_q) & ~merge_hit) begin
            row_state_q <= ROW_EMPTY;
            summary_q[row_q] <= 1'b0;
          end
        end
      endcase

      if (set_write)
        summary_q[set_index[11:6]] <= 1'b1;

      if (pick)
        candidate_valid_q <= 1'b1;
      else if (generation_taken)
        candidate_valid_q <= 1'b0;

      held_q <= held_q + 4'(pick) - 4'(create_done);
    end
  end

  always_ff @(posedge clk) begin
    if (row_read)
      row_q <= first_row;
    buffer_q <= buffer_next;
    if (pick)
      candidate_q <= {row_q, first_bit};
  end

  assign generation_request = candidate_valid_q;
  assign generation_index = candidate_q;

  // FREE-ID QUEUE
  // Unused IDs always fit here, because at most eight IDs are held between
  // the bitmap and the map.
  logic [1:0][15:0] queue_oldest;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][15:0] queue_slots;
  logic [7:0]       queue_valid;
  // verilator lint_on UNUSEDSIGNAL

  pdc_top_queue #(
    .WIDTH  (16),
    .DEPTH  (8),
    .PUSHES (3),
    .POPS   (2)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid ({unused_valid, generation_valid}),
    .push_data  ({unused_id[1], unused_id[0], generation_id}),
    .pop_count  (take_count),
    .head       (queue_oldest),
    .slots      (queue_slots),
    .slot_valid (queue_valid),
    .count      (queue_level)
  );

  assign queue_head[0] = queue_oldest[0];
  assign queue_head[1] = queue_oldest[1];

  // BOUND IDS
  logic [12:0] bound_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bound_q <= '0;
    else
      bound_q <= bound_q + 13'(created[0]) + 13'(created[1]) - 13'(freed[0]) - 13'(freed[1]);
  end

  assign bound_count = bound_q;
  assign all_bound = bound_q[12];

endmodule
