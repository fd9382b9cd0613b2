// Request queue and issue timing of the context slice.
module pdc_slice_queue
  import pdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    position,
  input  logic          accepting,        // tag clear finished
  input  logic          hold_busy,        // a response waits for a lane
  input  lane_request_t station_a,
  input  lane_request_t station_b,
  output logic          issue,
  output lane_request_t issue_request,
  output logic [4:0]    occupancy
);

  // TAKEN WORDS
  logic       taken_a;
  logic       taken_b;
  logic [1:0] taken_count;

  assign taken_a = accepting & station_a.valid & (station_a.slice == position);
  assign taken_b = accepting & station_b.valid & (station_b.slice == position);
  assign taken_count = {1'b0, taken_a} + {1'b0, taken_b};

  // DUE COUNT
  // A word becomes due 6-2k cycles after its station cycle, so the issue edge
  // lands 7-2k edges after the capture. Slice 3 has no delay and can issue
  // straight from the station.
  logic [1:0] taken_history [1:6];
  logic [1:0] due_step;
  logic [4:0] due_count;
  logic [4:0] due_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 6; i++)
        taken_history[i] <= 2'd0;
    end else begin
      taken_history[1] <= taken_count;
      for (int i = 2; i <= 6; i++)
        taken_history[i] <= taken_history[i-1];
    end
  end

  always_comb begin
    case (position)
      2'd0:    due_step = taken_history[6];
      2'd1:    due_step = taken_history[4];
      2'd2:    due_step = taken_history[2];
      default: due_step = taken_count;
    endcase
  end

  assign due_total = due_count + {3'b0, due_step};

  // ISSUE SPACING
  // Bit i is set when an issue was decided i cycles ago. A gap of one
  // cycle is impossible on the macros, and a gap of three would read on
  // the edge where the earlier lookup writes back.
  logic [3:1] issue_history;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_history <= 3'b000;
    else
      issue_history <= {issue_history[2:1], issue};
  end

  // HEAD SELECT
  lane_request_t storage [QUEUE_DEPTH];
  logic [3:0]    read_pointer;
  logic [3:0]    write_pointer;
  logic [4:0]    count;
  logic          queue_empty;
  logic          head_valid;
  logic          direct;

  assign queue_empty = (count == 5'd0);
  assign head_valid = ~queue_empty | taken_a | taken_b;

  always_comb begin
    if (!queue_empty)
      issue_request = storage[read_pointer];
    else if (taken_a)
      issue_request = station_a;
    else
      issue_request = station_b;
  end

  assign issue = accepting & head_valid & (due_total != 5'd0) & ~issue_history[1] & ~issue_history[3] & ~hold_busy;
  assign direct = issue & queue_empty;

  // PUSH AND POP
  logic       push_a;
  logic       push_b;
  logic       pop;
  logic [3:0] second_pointer;

  assign push_a = taken_a & ~direct;
  assign push_b = taken_b & ~(direct & ~taken_a);
  assign pop = issue & ~queue_empty;
  assign second_pointer = write_pointer + {3'b0, push_a};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
      due_count <= 5'd0;
    end else begin
      read_pointer <= read_pointer + {3'b0, pop};
      write_pointer <= write_pointer + {3'b0, push_a} + {3'b0, push_b};
      count <= count + {4'b0, push_a} + {4'b0, push_b} - {4'b0, pop};
      due_count <= due_total - {4'b0, issue};
    end
  end

  assign occupancy = count;

  // ENTRY STORAGE
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic          write_a;
    logic          write_b;
    logic          entry_clk;
    lane_request_t write_word;

    assign write_a = push_a & (write_pointer == 4'(e));
    assign write_b = push_b & (second_pointer == 4'(e));
    assign write_word = write_a ? station_a : station_b;

    pdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_a | write_b),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    lane_request_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign storage[e] = stored;
  end

endmodule
