// Response lane stations with injection of the slice's own responses.
module pdc_slice_inject
  import pdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  lane_response_t        response,   // stage B register
  input  logic [LANE_RSP_W-1:0] east_a,
  input  logic [LANE_RSP_W-1:0] east_b,
  output logic [LANE_RSP_W-1:0] west_a,
  output logic [LANE_RSP_W-1:0] west_b,
  output logic                  hold_busy
);

  // PENDING RESPONSES
  // Two holding entries are needed because the lookup issued two edges
  // before the first one was held is already past the issue stop.
  lane_response_t hold [2];
  logic [1:0]     hold_valid;
  lane_response_t pending [3];
  logic [2:0]     pending_valid;

  always_comb begin
    pending[0] = hold_valid[0] ? hold[0] : response;
    pending[1] = hold_valid[1] ? hold[1] : response;
    pending[2] = response;
    pending_valid[0] = hold_valid[0] | response.valid;
    pending_valid[1] = hold_valid[1] | (hold_valid[0] & response.valid);
    pending_valid[2] = hold_valid[1] & response.valid;
  end

  // LANE SELECT
  logic       free_a;
  logic       free_b;
  logic [1:0] injected;

  assign free_a = ~east_a[LANE_RSP_W-1];
  assign free_b = ~east_b[LANE_RSP_W-1];

  always_comb begin
    if (free_a && free_b)
      injected = pending_valid[1] ? 2'd2 : {1'b0, pending_valid[0]};
    else if (free_a || free_b)
      injected = {1'b0, pending_valid[0]};
    else
      injected = 2'd0;
  end

  // STATIONS
  logic                  west_a_valid;
  logic                  west_b_valid;
  logic [LANE_RSP_W-2:0] west_a_word;
  logic [LANE_RSP_W-2:0] west_b_word;
  lane_response_t        next_a;
  lane_response_t        next_b;

  always_comb begin
    next_a = east_a;
    next_b = east_b;
    if (free_a) begin
      next_a = pending[0];
      next_a.valid = pending_valid[0];
      if (free_b) begin
        next_b = pending[1];
        next_b.valid = pending_valid[1];
      end
    end else if (free_b) begin
      next_b = pending[0];
      next_b.valid = pending_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_a_valid <= 1'b0;
      west_b_valid <= 1'b0;
    end else begin
      west_a_valid <= next_a.valid;
      west_b_valid <= next_b.valid;
    end
  end

  always_ff @(posedge clk) begin
    west_a_word <= next_a[LANE_RSP_W-2:0];
    west_b_word <= next_b[LANE_RSP_W-2:0];
  end

  assign west_a = {west_a_valid, west_a_word};
  assign west_b = {west_b_valid, west_b_word};

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
    end else begin
      case (injected)
        2'd0:    hold_valid <= pending_valid[1:0];
        2'd1:    hold_valid <= pending_valid[2:1];
        default: hold_valid <= {1'b0, pending_valid[2]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (injected)
      2'd0: begin
        hold[0] <= pending[0];
        hold[1] <= pending[1];
      end
      2'd1: begin
        hold[0] <= pending[1];
        hold[1] <= pending[2];
      end
      default: begin
        hold[0] <= pending[2];
        hold[1] <= pending[2];
      end
    endcase
  end

  assign hold_busy = hold_valid[0];

endmodule
