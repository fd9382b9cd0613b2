// Register ring node that reaches core registers through a req/ack handshake.
module pdc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_error
);

  import pdc_pkg::*;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_FETCH,                         // data word of an accepted packet in the stage
    NODE_REQUEST,                       // waiting for the acknowledge to be low
    NODE_WAIT,                          // request up, waiting for the acknowledge
    NODE_HEADER,
    NODE_DATA
  } node_state_t;

  node_state_t  state;
  logic         stage_valid;
  logic         stage_is_data;
  logic [15:0]  stage_data;
  ring_header_t stage_header;
  ring_header_t pass_header;
  ring_header_t answer_header;
  logic [15:0]  pass_word;
  logic [15:0]  answer_word;
  logic         addressed;
  logic         accept;
  logic         refuse;
  logic         consumed;

  logic         request;
  logic         acknowledge_ring;
  logic         core_running;
  logic         access_write;
  logic [7:0]   access_address;
  logic [15:0]  access_data;
  ring_status_t answer_status;
  logic [15:0]  answer_data;

  logic         request_core;
  logic         armed;
  logic         acknowledge;
  logic [15:0]  hold_data;
  logic         hold_error;

  // SYNCHRONIZERS
  pdc_sync2 u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  pdc_sync2 u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // The request synchronizer ignores the core reset, so that right after a
  // core reset the armed flag can tell whether the ring still holds a request
  // from before it.
  pdc_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // INPUT STAGE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid <= 1'b0;
      stage_is_data <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_is_data <= in_valid & stage_valid & ~stage_is_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid)
      stage_data <= in_data;
  end

  // PACKET DECODE
  assign stage_header = ring_header_t'(stage_data);
  assign addressed = stage_valid & ~stage_is_data & (stage_header.node == node);
  assign accept = addressed & (state == NODE_IDLE) & core_running & ~acknowledge_ring;
  assign refuse = addressed & (state == NODE_IDLE) & ~accept;
  assign consumed = accept | (state == NODE_FETCH);

  always_comb begin
    pass_header = stage_header;
    if (refuse)
      pass_header.status = RING_STATUS_RESET;
  end

  assign pass_word = pass_header;

  // HANDSHAKE CONTROL
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      request <= 1'b0;
      answer_status <= RING_STATUS_NONE;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (accept)
            state <= NODE_FETCH;
        end
        NODE_FETCH: begin
          state <= NODE_REQUEST;
        end
        NODE_REQUEST: begin
          if (!core_running) begin
            answer_status <= RING_STATUS_RESET;
            state <= NODE_HEADER;
          end else if (!acknowledge_ring) begin
            request <= 1'b1;
            state <= NODE_WAIT;
          end
        end
        // An acknowledge that arrives with the core reset still completes the
        // access, because the holding register keeps its answer through the reset.
        NODE_WAIT: begin
          if (acknowledge_ring) begin
            request <= 1'b0;
            if (hold_error)
              answer_status <= RING_STATUS_ERROR;
            else
              answer_status <= RING_STATUS_OK;
            state <= NODE_HEADER;
          end else if (!core_running) begin
            request <= 1'b0;
            answer_status <= RING_STATUS_RESET;
            state <= NODE_HEADER;
          end
        end
        NODE_HEADER: begin
          state <= NODE_DATA;
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // ACCESS FIELDS
  // Left out of the ring reset because the core side may still be sampling
  // them in the cycles after a ring reset drops the request.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write <= stage_header.write;
      access_address <= stage_header.address;
    end
    if (state == NODE_FETCH)
      access_data <= stage_data;
  end

  always_ff @(posedge ring_clk) begin
    if (state == NODE_WAIT && acknowledge_ring)
      answer_data <= hold_data;
  end

  // ANSWER
  always_comb begin
    answer_header.write = access_write;
    answer_header.node = node;
    answer_header.status = answer_status;
    answer_header.reserved = 2'b00;
    answer_header.address = access_address;
  end

  assign answer_word = (answer_status == RING_STATUS_OK && !access_write) ? answer_data : access_data;

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (state == NODE_HEADER) begin
      out_valid <= 1'b1;
      out_data <= answer_header;
    end else if (state == NODE_DATA) begin
      out_valid <= 1'b1;
      out_data <= answer_word;
    end else begin
      out_valid <= stage_valid & ~consumed;
      if (stage_valid)
        out_data <= pass_word;
    end
  end

  // CORE SIDE
  // After a core reset the node waits to see the request low before it
  // answers one, so a request left over from before the reset is never
  // served a second time.
  assign reg_access = armed & request_core & ~acknowledge;
  assign reg_write = access_write;
  assign reg_address = access_address;
  assign reg_write_data = access_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core)
        armed <= 1'b1;
      if (reg_access)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  // Not reset, so that a core reset never changes the word while the ring
  // side may be sampling it.
  always_ff @(posedge clk) begin
    if (reg_access) begin
      hold_data <= reg_read_data;
      hold_error <= reg_error;
    end
  end

endmodule
