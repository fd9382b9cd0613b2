// Lane steering with slice credits, ID attachment and close admission.
module pdc_top_steer
  import pdc_pkg::*;
#(
  parameter int RECLAIM_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // EDGE 2 REQUESTS
  input  logic                  rx_valid,
  input  lane_request_t         rx_request,
  output logic                  rx_go,
  input  logic                  tx_valid,
  input  lane_request_t         tx_request,
  output logic                  tx_go,
  input  logic                  command_valid,
  input  logic                  command_forced,
  input  lane_request_t         command,
  output logic                  command_go,

  // FREE IDS AND RECLAIM ROOM
  input  logic [3:0]            id_level,
  input  local_id_t [1:0]       id_head,
  input  logic                  all_bound,
  output logic [1:0]            id_take_count,
  input  logic [4:0]            notice_level,

  // RESPONSES
  input  lane_response_t [1:0]  response,

  // LANE OUTPUT REGISTERS
  output lane_request_t         lane_a,
  output lane_request_t         lane_b
);

  logic [SLICES-1:0][4:0]         credit_q;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0] close_track_q;
  logic [6:0]                     closes_q;        // close requests in the slices
  logic                           close_room_q;

  // ADMISSION
  // Lane A goes first. Once lane B has wanted a slice's credit or the last
  // free ID and lane A took it, lane A leaves the last one of that kind to
  // lane B until lane B has it, so a busy port cannot hold the other port or
  // a free-way command off a slice.
  logic [SLICES-1:0] slice_turn_q;
  logic              id_turn_q;
  logic              id_free;
  logic              rx_credit;
  logic              rx_id;
  logic              rx_close;
  logic              rx_takes_id;
  logic              tx_alone;
  logic              tx_wants_id;
  logic              same_slice_tx;
  logic              same_slice_command;
  logic              tx_credit;
  logic              tx_id;
  logic              tx_close;
  logic              tx_can;
  logic              tx_takes_id;
  logic              command_alone;
  logic              command_can;
  logic [SLICES-1:0] b_wants;
  logic [SLICES-1:0] b_takes;

  assign id_free = (id_level != 4'd0);
  assign tx_close = ~tx_request.close | close_room_q;
  assign tx_alone = tx_valid & (credit_q[tx_request.slice] != 5'd0)
                  & (~tx_request.first | id_free | all_bound) & tx_close;
  assign command_alone = command_valid & (credit_q[command.slice] != 5'd0);
  assign tx_wants_id = tx_alone & tx_request.first & id_free;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      b_wants[k] = (tx_alone & (tx_request.slice == k[1:0])) | (command_alone & (command.slice == k[1:0]));
      b_takes[k] = (tx_go & (tx_request.slice == k[1:0])) | (command_go & (command.slice == k[1:0]));
    end
  end

  assign rx_credit = (credit_q[rx_request.slice] > 5'(slice_turn_q[rx_request.slice] & b_wants[rx_request.slice]));
  assign rx_id = ~rx_request.first | (id_level > 4'(id_turn_q & tx_wants_id)) | all_bound;
  assign rx_close = ~rx_request.close | close_room_q;
  assign rx_go = rx_valid & rx_credit & rx_id & rx_close;
  assign rx_takes_id = rx_go & rx_request.first & id_free;

  // Lane B gets the credit and ID that lane A leaves.
  assign same_slice_tx = rx_go & (rx_request.slice == tx_request.slice);
  assign same_slice_command = rx_go & (rx_request.slice == command.slice);
  assign tx_credit = (credit_q[tx_request.slice] > 5'(same_slice_tx));
  assign tx_id = ~tx_request.first | (id_level > 4'(rx_takes_id)) | all_bound;
  assign tx_can = tx_valid & tx_credit & tx_id & tx_close;
  assign command_can = command_valid & (credit_q[command.slice] > 5'(same_slice_command));
  assign command_go = command_can & (command_forced | ~tx_can);
  assign tx_go = tx_can & ~command_go;
  assign tx_takes_id = tx_go & tx_request.first & (id_level > 4'(rx_takes_id));
  assign id_take_count = 2'(rx_takes_id) + 2'(tx_takes_id);

  // Turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_turn_q <= '0;
      id_turn_q <= 1'b0;
    end else begin
      for (int k = 0; k < SLICES; k++)
        slice_turn_q[k] <= (slice_turn_q[k] | (b_wants[k] & rx_go & (rx_request.slice == k[1:0]))) & ~b_takes[k];
      id_turn_q <= (id_turn_q | (tx_wants_id & rx_takes_id)) & ~tx_takes_id;
    end
  end

  // LANE WORDS
  lane_request_t lane_a_next;
  lane_request_t lane_b_next;
  lane_request_t lane_a_q;
  lane_request_t lane_b_q;

  always_comb begin
    lane_a_next = '0;
    if (rx_go) begin
      lane_a_next = rx_request;
      if (rx_takes_id) begin
        lane_a_next.id_valid = 1'b1;
        lane_a_next.id = id_head[0];
      end
    end

    lane_b_next = '0;
    if (command_go) begin
      lane_b_next = command;
    end else if (tx_go) begin
      lane_b_next = tx_request;
      if (tx_takes_id) begin
        lane_b_next.id_valid = 1'b1;
        lane_b_next.id = rx_takes_id ? id_head[1] : id_head[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_a_q <= '0;
      lane_b_q <= '0;
    end else begin
      lane_a_q <= lane_a_next;
      lane_b_q <= lane_b_next;
    end
  end

  // Lane B carries transmit requests and reclaim commands, both of port 1,
  // so its port bit is taken from the valid bit instead of a second flop.
  always_comb begin
    lane_b = lane_b_q;
    lane_b.port = lane_b_q.valid;
  end

  assign lane_a = lane_a_q;

  // CREDITS AND CLOSE TRACKING
  // One bit per queue entry marks a close. The bits retire in order, because
  // a slice answers its requests in the order they arrive.
  logic [SLICES-1:0][4:0]             credit_next;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0] close_track_next;
  logic [6:0]                         closes_next;
  logic                               tx_close_going;

  assign tx_close_going = tx_go & tx_request.close;

  // Each lane returns at most one close, and both lanes from one slice
  // retire its two oldest bits.
  // verilator lint_off UNUSEDSIGNAL
  logic [QUEUE_DEPTH-1:0] returning_a;
  logic [QUEUE_DEPTH-1:0] returning_b;
  // verilator lint_on UNUSEDSIGNAL
  logic                   same_slice_return;
  logic [1:0]             close_returned;

  assign returning_a = close_track_q[response[0].slice];
  assign returning_b = close_track_q[response[1].slice];
  assign same_slice_return = response[0].valid & (response[0].slice == response[1].slice);
  assign close_returned[0] = response[0].valid & returning_a[0];
  assign close_returned[1] = response[1].valid & (same_slice_return ? returning_b[1] : returning_b[0]);

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic [1:0]             returned;
      logic                   issue_a;
      logic                   issue_b;
      logic [4:0]             position;
      logic [QUEUE_DEPTH-1:0] track;

      returned = 2'(response[0].valid & (response[0].slice == k[1:0]))
               + 2'(response[1].valid & (response[1].slice == k[1:0]));
      issue_a = rx_go & (rx_request.slice == k[1:0]);
      issue_b = (tx_go & (tx_request.slice == k[1:0])) | (command_go & (command.slice == k[1:0]));
      credit_next[k] = (credit_q[k] + 5'(returned)) - 5'(issue_a) - 5'(issue_b);

      track = close_track_q[k] >> returned;

      position = 5'(QUEUE_DEPTH) - credit_q[k] - 5'(returned);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i == int'(position)) begin
          if (issue_a)
            track[i] = rx_request.close;
          else if (issue_b)
            track[i] = tx_close_going;
        end
        if ((i == int'(position) + 1) && issue_a && issue_b)
          track[i] = tx_close_going;
      end
      close_track_next[k] = track;
    end
    closes_next = closes_q - 7'(close_returned[0]) - 7'(close_returned[1])
                + 7'(rx_go & rx_request.close) + 7'(tx_close_going);
  end

  // The room flag is registered a cycle early and leaves space for two
  // closes in each of two cycles. This keeps the close count off the
  // admission path.
  logic [6:0] reserved;

  assign reserved = closes_q + 7'(notice_level) + 7'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        credit_q[k] <= 5'(QUEUE_DEPTH);
        close_track_q[k] <= '0;
      end
      closes_q <= '0;
      close_room_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
      close_track_q <= close_track_next;
      closes_q <= closes_next;
      close_room_q <= (int'(reserved) <= RECLAIM_DEPTH);
    end
  end

endmodule
