// Request lane station, one register per lane and slice.
module pdc_slice_request_station
  import pdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANE_REQ_W-1:0] lane_in,
  output logic [LANE_REQ_W-1:0] lane_out
);

  logic                  valid;
  logic [LANE_REQ_W-2:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= lane_in[LANE_REQ_W-1];
  end

  always_ff @(posedge clk) begin
    word <= lane_in[LANE_REQ_W-2:0];
  end

  assign lane_out = {valid, word};

endmodule
