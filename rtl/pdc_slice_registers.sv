// Ring-visible counters of the context slice.
module pdc_slice_registers
  import pdc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           issue,
  input  logic           response_valid,
  input  logic           completion,
  input  logic           freed,
  input  result_t        result,
  input  logic [4:0]     occupancy,
  input  logic           hold_busy,
  input  logic           reg_access,
  input  logic           reg_write,
  input  logic [7:0]     reg_address,
  input  logic [15:0]    reg_write_data,
  output logic [15:0]    reg_read_data,
  output logic           reg_error
);

  localparam int COUNTERS = 7;
  localparam int QUEUE_PEAK = 5;

  // COUNT EVENTS
  logic [COUNTERS-1:0] count;
  logic                port_result;
  logic [15:0]         counter [COUNTERS];

  assign port_result = response_valid & ~completion;

  assign count[0] = issue;
  assign count[1] = port_result & (result == RESULT_CREATED);
  assign count[2] = port_result & (result == RESULT_NACK_RESOURCE);
  assign count[3] = port_result & (result == RESULT_CLOSE_NOTICE);
  assign count[4] = response_valid & completion & freed;
  assign count[QUEUE_PEAK] = 16'(occupancy) > counter[QUEUE_PEAK];
  assign count[6] = hold_busy;

  // COUNTERS
  // The queue peak loads the occupancy instead of counting. A ring write in
  // the same cycle as an event takes precedence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < COUNTERS; r++)
        counter[r] <= 16'd0;
    end else begin
      for (int r = 0; r < COUNTERS; r++) begin
        if (reg_access && reg_write && reg_address == 8'(r))
          counter[r] <= reg_write_data;
        else if (count[r] && r == QUEUE_PEAK)
          counter[r] <= 16'(occupancy);
        else if (count[r])
          counter[r] <= counter[r] + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    reg_read_data = 16'd0;
    reg_error = 1'b1;
    if (reg_address < 8'(COUNTERS)) begin
      reg_read_data = counter[reg_address[2:0]];
      reg_error = 1'b0;
    end
  end

endmodule
