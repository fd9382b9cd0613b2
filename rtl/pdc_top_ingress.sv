// Request port front end, from acceptance to the resolved request at edge 2.
module pdc_top_ingress
  import pdc_pkg::*;
#(
  parameter logic PORT = 1'b0           // 0 receive, 1 transmit
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,
  output logic             accepted,

  output logic             map_read_waiting,
  output logic [10:0]      map_read_address,
  input  logic             map_read_grant,
  output logic [11:0]      lookup_index,
  input  logic [11:0]      lookup_location,  // slice, set and way

  output logic             request_valid,
  output lane_request_t    request,
  input  logic             request_go
);

  // EDGE 0, ACCEPT AND SKID
  request_t skid_q;
  logic     skid_valid_q;
  logic     skid_valid_next;
  request_t accept_q;
  logic     accept_valid_q;
  logic     accept_free;
  logic     accept_move;
  logic     ready_q;

  assign req_ready = ready_q;
  assign accepted = req_valid & ready_q;
  assign accept_free = ~accept_valid_q | accept_move;
  assign skid_valid_next = ~accept_free & (skid_valid_q | accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid_q <= 1'b0;
      accept_valid_q <= 1'b0;
    end else begin
      ready_q <= init_done & ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (accept_free)
        accept_valid_q <= skid_valid_q | accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted)
      skid_q <= req_data;
    if (accept_free)
      accept_q <= skid_valid_q ? skid_q : request_t'(req_data);
  end

  // EDGE 1, HASH AND MAP READ
  request_t   lookup_q;
  logic       lookup_valid_q;
  logic [9:0] crc_q;
  logic [11:0] location_q;
  logic       location_held_q;
  logic       lookup_free;
  logic       lookup_move;
  logic       request_free;
  logic       request_valid_q;

  assign map_read_waiting = accept_valid_q & accept_q.local_id;
  assign map_read_address = accept_q.pdc_id[11:1];
  assign accept_move = accept_valid_q & lookup_free & (~accept_q.local_id | map_read_grant);
  assign lookup_free = ~lookup_valid_q | lookup_move;
  assign lookup_move = lookup_valid_q & request_free;
  assign request_free = ~request_valid_q | request_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      location_held_q <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      if (lookup_free)
        lookup_valid_q <= accept_move;
      if (accept_move)
        location_held_q <= 1'b0;
      else if (lookup_valid_q & ~lookup_move)
        location_held_q <= 1'b1;
      if (request_free)
        request_valid_q <= lookup_move;
    end
  end

  // A stalled local request keeps its entry here, because the macro holds
  // read data for one cycle only.
  always_ff @(posedge clk) begin
    if (accept_move) begin
      lookup_q <= accept_q;
      crc_q <= crc10({accept_q.fabric_address, accept_q.pdc_id});
    end
    if (~location_held_q)
      location_q <= lookup_location;
  end

  assign lookup_index = lookup_q.pdc_id[11:0];

  // EDGE 2, RESOLVE
  logic [11:0]   location;
  lane_request_t resolved;
  lane_request_t request_q;

  assign location = location_held_q ? location_q : lookup_location;

  always_comb begin
    resolved = '0;
    resolved.local_id = lookup_q.local_id;
    resolved.key_tag = {lookup_q.fabric_address, lookup_q.pdc_id[15:10]};
    resolved.psn = lookup_q.psn;
    resolved.opcode = lookup_q.opcode;
    resolved.first = lookup_q.first & ~lookup_q.close & ~lookup_q.local_id;
    resolved.close = lookup_q.close;
    resolved.tag = lookup_q.tag;
    if (lookup_q.local_id) begin
      {resolved.slice, resolved.set, resolved.way} = location;
      resolved.id = lookup_q.pdc_id;
    end else begin
      resolved.slice = crc_q[9:8];
      resolved.set = crc_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_move)
      request_q <= resolved;
  end

  // The valid and port bits are constants and are set after the register.
  // Held in it, they would be unreset flops that synthesis removes.
  always_comb begin
    request = request_q;
    request.valid = 1'b1;
    request.port = PORT;
  end

  assign request_valid = request_valid_q;

endmodule
