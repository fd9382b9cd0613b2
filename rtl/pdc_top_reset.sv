// Reset synchronizers and distribution registers for both clock domains.
module pdc_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_reset_n,            // synchronous, clk domain
  output logic ring_reset_n             // synchronous, ring_clk domain
);

  logic core_synced_n;
  logic ring_synced_n;
  logic core_reset_q;
  logic ring_reset_q;

  pdc_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_synced_n)
  );

  pdc_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_synced_n)
  );

  // DISTRIBUTION REGISTERS
  always_ff @(posedge clk) begin
    core_reset_q <= core_synced_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_synced_n;
  end

  assign core_reset_n = core_reset_q;
  assign ring_reset_n = ring_reset_q;

endmodule
