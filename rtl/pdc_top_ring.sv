// Ring input control, node 0 and the return register to ring_out.
module pdc_top_ring
  import pdc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        chain_valid,      // to slice 0
  output logic [15:0] chain_data,
  input  logic        return_valid,     // from slice 3
  input  logic [15:0] return_data,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_error
);

  localparam int WAKE_CYCLES = 8;       // covers the slices' own reset register

  logic [3:0]  wake_q;
  logic        ready_q;
  logic        busy_q;
  logic        busy_next;
  logic        header_accept;
  logic        data_expected_q;
  logic        input_valid_q;
  logic [15:0] input_data_q;
  logic        out_valid_q;
  logic        out_is_data_q;
  logic [15:0] out_data_q;
  logic        return_phase_q;          // 1 when the next returning word is a data word
  logic        wake_done;

  // INPUT CONTROL
  // Ready only gates a header. The data word follows on the next cycle and
  // is taken whatever ready shows.
  assign wake_done = (int'(wake_q) == WAKE_CYCLES);
  assign header_accept = ring_in_valid & ready_q;
  assign busy_next = header_accept | (busy_q & ~(out_valid_q & out_is_data_q));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      wake_q <= '0;
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      data_expected_q <= 1'b0;
      input_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_is_data_q <= 1'b0;
      return_phase_q <= 1'b0;
    end else begin
      if (!wake_done)
        wake_q <= wake_q + 4'd1;
      ready_q <= wake_done & ~busy_next;
      busy_q <= busy_next;
      data_expected_q <= header_accept;
      input_valid_q <= header_accept | data_expected_q;
      out_valid_q <= return_valid;
      out_is_data_q <= return_valid & return_phase_q;
      if (return_valid)
        return_phase_q <= ~return_phase_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data_q <= ring_in_data;
    out_data_q <= return_data;
  end

  assign ring_in_ready = ready_q;
  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // NODE 0
  pdc_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node           (3'd0),
    .in_valid       (input_valid_q),
    .in_data        (input_data_q),
    .out_valid      (chain_valid),
    .out_data       (chain_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

endmodule
