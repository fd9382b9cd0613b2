// Ring registers of the top, node 0.
module pdc_top_registers
  import pdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        reg_error,

  input  logic        init_done,
  input  logic [12:0] bound_count,
  input  logic [3:0]  queue_level,
  input  logic        rx_accepted,
  input  logic        tx_accepted,
  input  logic        reclaimed
);

  localparam logic [7:0] ADDR_IDENT       = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_BOUND_IDS   = 8'h02;
  localparam logic [7:0] ADDR_FREE_QUEUE  = 8'h03;
  localparam logic [7:0] ADDR_RX_ACCEPTED = 8'h04;
  localparam logic [7:0] ADDR_TX_ACCEPTED = 8'h05;
  localparam logic [7:0] ADDR_RECLAIMED   = 8'h06;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h07;

  logic [15:0] rx_accepted_q;
  logic [15:0] tx_accepted_q;
  logic [15:0] reclaimed_q;
  logic [15:0] scratch_q;
  logic        write_strobe;

  assign write_strobe = reg_access & reg_write;

  // COUNTERS
  // A ring write in the same cycle as a count sets the value and drops the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_accepted_q <= '0;
      tx_accepted_q <= '0;
      reclaimed_q <= '0;
      scratch_q <= '0;
    end else begin
      if (write_strobe && reg_address == ADDR_RX_ACCEPTED)
        rx_accepted_q <= reg_write_data;
      else if (rx_accepted)
        rx_accepted_q <= rx_accepted_q + 16'd1;

      if (write_strobe && reg_address == ADDR_TX_ACCEPTED)
        tx_accepted_q <= reg_write_data;
      else if (tx_accepted)
        tx_accepted_q <= tx_accepted_q + 16'd1;

      if (write_strobe && reg_address == ADDR_RECLAIMED)
        reclaimed_q <= reg_write_data;
      else if (reclaimed)
        reclaimed_q <= reclaimed_q + 16'd1;

      if (write_strobe && reg_address == ADDR_SCRATCH)
        scratch_q <= reg_write_data;
    end
  end

  // READ AND ERROR
  always_comb begin
    reg_read_data = '0;
    reg_error = 1'b0;
    case (reg_address)
      ADDR_IDENT: begin
        reg_read_data = {12'hdc0, 4'(WAYS)};
        reg_error = reg_write;
      end
      ADDR_STATUS: begin
        reg_read_data = {15'd0, init_done};
        reg_error = reg_write;
      end
      ADDR_BOUND_IDS: begin
        reg_read_data = {3'd0, bound_count};
        reg_error = reg_write;
      end
      ADDR_FREE_QUEUE: begin
        reg_read_data = {12'd0, queue_level};
        reg_error = reg_write;
      end
      ADDR_RX_ACCEPTED: reg_read_data = rx_accepted_q;
      ADDR_TX_ACCEPTED: reg_read_data = tx_accepted_q;
      ADDR_RECLAIMED:   reg_read_data = reclaimed_q;
      ADDR_SCRATCH:     reg_read_data = scratch_q;
      default:          reg_error = 1'b1;
    endcase
  end

endmodule
