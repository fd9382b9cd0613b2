// Response port registers at edge 15, fed by lanes A and B of slice 0.
module pdc_top_response
  import pdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  lane_response_t        lane_a,
  input  lane_response_t        lane_b,
  output lane_response_t [1:0]  response,
  output logic                  rsp_a_valid,
  output logic [RSP_W-1:0]      rsp_a_data,
  output logic                  rsp_b_valid,
  output logic [RSP_W-1:0]      rsp_b_data
);

  lane_response_t response_a_q;
  lane_response_t response_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_a_q <= '0;
      response_b_q <= '0;
    end else begin
      response_a_q <= lane_a;
      response_b_q <= lane_b;
    end
  end

  // Completions of free-way commands use a lane slot but never reach a port.
  assign rsp_a_valid = response_a_q.valid & ~response_a_q.completion;
  assign rsp_a_data = response_a_q.response;
  assign rsp_b_valid = response_b_q.valid & ~response_b_q.completion;
  assign rsp_b_data = response_b_q.response;

  assign response[0] = response_a_q;
  assign response[1] = response_b_q;

endmodule
