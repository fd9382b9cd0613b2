// Reclaim engine that clears the map entry, frees the way and returns the ID of a close.
module pdc_top_reclaim
  import pdc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // NOTICES AND COMPLETIONS
  input  lane_response_t [1:0]  response,
  output logic [4:0]            notice_level,

  // MAP CLEAR
  output logic                  clear_valid,
  output local_id_t             clear_id,
  input  logic                  clear_done,

  // FREE-WAY COMMAND
  output logic                  command_valid,
  output logic                  command_forced,
  output lane_request_t         command,
  input  logic                  command_go,

  // FREE BIT
  output logic                  set_valid,
  output logic [11:0]           set_index,
  input  logic                  set_taken,
  output logic [1:0]            freed
);

  localparam int COMMANDS = 4;          // commands between send and free bit
  localparam int COMMAND_WAIT = 8;      // cycles before a command takes lane B from the transmit port

  typedef struct packed {
    logic [1:0]  slice;
    logic [7:0]  set;
    logic [1:0]  way;
    local_id_t   id;
  } reclaim_t;

  // NOTICE QUEUE
  logic [1:0]                              notice_valid;
  logic [1:0][$bits(reclaim_t)-1:0]        notice_data;
  logic [0:0][$bits(reclaim_t)-1:0]        notice_head;
  // verilator lint_off UNUSEDSIGNAL
  logic [DEPTH-1:0][$bits(reclaim_t)-1:0]  notice_slots;
  logic [DEPTH-1:0]                        notice_valid_slots;
  // verilator lint_on UNUSEDSIGNAL
  reclaim_t                                head;
  logic                                    load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      reclaim_t notice;
      notice_valid[p] = response[p].valid & ~response[p].completion
                      & (response[p].response.result == RESULT_CLOSE_NOTICE);
      notice.slice = response[p].slice;
      notice.set = response[p].set;
      notice.way = response[p].way;
      notice.id = response[p].response.local_pdc_id;
      notice_data[p] = notice;
    end
  end

  pdc_top_queue #(
    .WIDTH  ($bits(reclaim_t)),
    .DEPTH  (DEPTH),
    .PUSHES (2),
    .POPS   (1)
  ) u_notices (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (notice_valid),
    .push_data  (notice_data),
    .pop_count  (load),
    .head       (notice_head),
    .slots      (notice_slots),
    .slot_valid (notice_valid_slots),
    .count      (notice_level)
  );

  assign head = notice_head[0];

  // MAP CLEAR STAGE
  reclaim_t clearing_q;
  logic     clearing_valid_q;
  logic     cleared_q;
  logic     clearing_move;
  reclaim_t command_q;
  logic     command_valid_q;
  logic     command_free;

  assign clearing_move = clearing_valid_q & cleared_q & command_free;
  assign load = (notice_level != '0) & (~clearing_valid_q | clearing_move);
  assign clear_valid = load;
  assign clear_id = head.id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_valid_q <= 1'b0;
      cleared_q <= 1'b0;
    end else begin
      if (load) begin
        clearing_valid_q <= 1'b1;
        cleared_q <= 1'b0;
      end else begin
        if (clearing_move)
          clearing_valid_q <= 1'b0;
        if (clear_done)
          cleared_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      clearing_q <= head;
  end

  // COMMAND STAGE
  logic [2:0] in_progress_q;
  logic [3:0] wait_q;
  logic [1:0] unfreed;

  assign command_free = ~command_valid_q | command_go;
  assign command_valid = command_valid_q & (int'(in_progress_q) < COMMANDS);
  assign command_forced = (int'(wait_q) >= COMMAND_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      wait_q <= '0;
    end else begin
      if (command_free)
        command_valid_q <= clearing_move;
      if (clearing_move)
        wait_q <= '0;
      else if (command_valid_q & ~command_go & ~command_forced)
        wait_q <= wait_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing_move)
      command_q <= clearing_q;
  end

  // The tag carries the ID so that the completion names the bit to set.
  always_comb begin
    command = '0;
    command.valid = 1'b1;
    command.command = 1'b1;
    command.port = 1'b1;
    command.slice = command_q.slice;
    command.set = command_q.set;
    command.way = command_q.way;
    command.id = command_q.id;
    command.tag = {16'd0, command_q.id};
  end

  // COMPLETIONS
  logic [1:0]                set_push;
  logic [1:0][11:0]          set_data;
  logic [0:0][11:0]          set_head;
  // verilator lint_off UNUSEDSIGNAL
  logic [COMMANDS-1:0][11:0] set_slots;
  logic [COMMANDS-1:0]       set_valid_slots;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]                set_level;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic completion;
      completion = response[p].valid & response[p].completion;
      set_push[p] = completion & response[p].freed;
      unfreed[p] = completion & ~response[p].freed;
      set_data[p] = response[p].response.tag[11:0];
    end
  end

  assign freed = set_push;

  pdc_top_queue #(
    .WIDTH  (12),
    .DEPTH  (COMMANDS),
    .PUSHES (2),
    .POPS   (1)
  ) u_sets (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (set_push),
    .push_data  (set_data),
    .pop_count  (set_taken),
    .head       (set_head),
    .slots      (set_slots),
    .slot_valid (set_valid_slots),
    .count      (set_level)
  );

  assign set_valid = (set_level != '0);
  assign set_index = set_head[0];

  // A command counts until its bit is set or its completion reports no free,
  // which keeps the set queue within its four entries.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_progress_q <= '0;
    else
      in_progress_q <= in_progress_q + 3'(command_go) - 3'(set_taken) - 3'(unfreed[0]) - 3'(unfreed[1]);
  end

endmodule
