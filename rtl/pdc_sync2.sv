// Two-flop synchronizer for a level signal.
module pdc_sync2 (
  input  logic clk,
  input  logic rst_n,                   // synchronous, receiving domain
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
