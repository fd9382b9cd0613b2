// Circular flop queue that takes several entries and gives up several a cycle.
module pdc_top_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8,
  parameter int PUSHES = 1,
  parameter int POPS = 1,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int POP_W = $clog2(POPS + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PUSHES-1:0]              push_valid,
  input  logic [PUSHES-1:0][WIDTH-1:0]   push_data,
  input  logic [POP_W-1:0]               pop_count,
  output logic [POPS-1:0][WIDTH-1:0]     head,          // oldest entries, in order
  output logic [DEPTH-1:0][WIDTH-1:0]    slots,         // storage, in no order
  output logic [DEPTH-1:0]               slot_valid,
  output logic [COUNT_W-1:0]             count
);

  function automatic logic [POINTER_W-1:0] wrap(input int value);
    return POINTER_W'(value >= DEPTH ? value - DEPTH : value);
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] slots_q;
  logic [DEPTH-1:0][WIDTH-1:0] slots_next;
  logic [POINTER_W-1:0]        read_q;
  logic [POINTER_W-1:0]        write_q;
  logic [POINTER_W-1:0]        write_next;
  logic [COUNT_W-1:0]          count_q;
  logic [COUNT_W-1:0]          pushes;

  // WRITE
  // Push positions depend only on the write pointer, which keeps a late pop
  // away from the storage.
  always_comb begin
    logic [POINTER_W-1:0] position;
    slots_next = slots_q;
    position = write_q;
    for (int p = 0; p < PUSHES; p++) begin
      if (push_valid[p]) begin
        slots_next[position] = push_data[p];
        position = wrap(int'(position) + 1);
      end
    end
    write_next = position;
    pushes = '0;
    for (int p = 0; p < PUSHES; p++)
      pushes = pushes + COUNT_W'(push_valid[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      read_q <= wrap(int'(read_q) + int'(pop_count));
      write_q <= write_next;
      count_q <= count_q + pushes - COUNT_W'(pop_count);
    end
  end

  always_ff @(posedge clk) begin
    slots_q <= slots_next;
  end

  // READ
  always_comb begin
    for (int i = 0; i < POPS; i++)
      head[i] = slots_q[wrap(int'(read_q) + i)];
    for (int i = 0; i < DEPTH; i++)
      slot_valid[i] = int'(wrap(i + DEPTH - int'(read_q))) < int'(count_q);
  end

  assign slots = slots_q;
  assign count = count_q;

endmodule
