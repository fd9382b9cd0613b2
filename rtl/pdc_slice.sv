// Context slice with four ways of 256 sets, its lane stations and its ring node.
module pdc_slice
  import pdc_pkg::*;
  import pdc_slice_pkg::*;
(
  // WEST EDGE
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  w_rst_n,
  input  logic                  w_ring_rst_n,
  input  logic [1:0]            w_pos,
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            w_scan_in,    // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  w_ring_valid,
  input  logic [15:0]           w_ring_data,
  input  logic [LANE_REQ_W-1:0] w_req_a,
  input  logic [LANE_REQ_W-1:0] w_req_b,
  output logic [LANE_RSP_W-1:0] w_rsp_a,
  output logic [LANE_RSP_W-1:0] w_rsp_b,

  // EAST EDGE
  output logic [LANE_REQ_W-1:0] e_req_a,
  output logic [LANE_REQ_W-1:0] e_req_b,
  input  logic [LANE_RSP_W-1:0] e_rsp_a,
  input  logic [LANE_RSP_W-1:0] e_rsp_b,
  output logic                  e_ring_valid,
  output logic [15:0]           e_ring_data,
  output logic [7:0]            e_scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= w_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n <= w_ring_rst_n;
  end

  // SCAN
  assign e_scan_out = 8'd0;

  // REQUEST STATIONS
  pdc_slice_request_station u_station_a (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .lane_in  (w_req_a),
    .lane_out (e_req_a)
  );

  pdc_slice_request_station u_station_b (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .lane_in  (w_req_b),
    .lane_out (e_req_b)
  );

  // TAG CLEAR
  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_set <= 8'd0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255)
        clearing <= 1'b0;
    end
  end

  // QUEUE AND ISSUE
  logic          issue;
  lane_request_t issue_request;
  logic [4:0]    occupancy;
  logic          hold_busy;

  pdc_slice_queue u_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .position      (w_pos),
    .accepting     (~clearing),
    .hold_busy     (hold_busy),
    .station_a     (e_req_a),
    .station_b     (e_req_b),
    .issue         (issue),
    .issue_request (issue_request),
    .occupancy     (occupancy)
  );

  // MACRO PORTS
  // The spacing rule keeps an issue off the write-back edge, so a read and
  // a write never meet on one macro.
  logic [127:0] tag_read;
  logic [127:0] context_read [4];
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data;
  logic [3:0]   context_enable;
  logic [3:0]   context_write;
  logic [7:0]   context_address;
  update_t      update;

  assign tag_enable = clearing | issue | update.tag_write;
  assign tag_write = clearing | ~issue;
  assign tag_address = clearing ? clear_set : (issue ? issue_request.set : update.set);
  assign tag_write_data = clearing ? 128'd0 : update.tag_word;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      context_write[w] = ~issue & update.context_write & (update.way == 2'(w));
      context_enable[w] = issue | context_write[w];
    end
  end

  assign context_address = issue ? issue_request.set : update.set;

  pdc_sram_256x128 u_tag (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read)
  );

  pdc_sram_256x128 u_ctx0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (context_enable[0]),
    .write      (context_write[0]),
    .address    (context_address),
    .write_data (update.context_word),
    .read_data  (context_read[0])
  );

  pdc_sram_256x128 u_ctx1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (context_enable[1]),
    .write      (context_write[1]),
    .address    (context_address),
    .write_data (update.context_word),
    .read_data  (context_read[1])
  );

  pdc_sram_256x128 u_ctx2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (context_enable[2]),
    .write      (context_write[2]),
    .address    (context_address),
    .write_data (update.context_word),
    .read_data  (context_read[2])
  );

  pdc_sram_256x128 u_ctx3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (context_enable[3]),
    .write      (context_write[3]),
    .address    (context_address),
    .write_data (update.context_word),
    .read_data  (context_read[3])
  );

  // PIPELINE
  lookup_t lookup;

  pdc_slice_lookup u_lookup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .issue         (issue),
    .issue_request (issue_request),
    .tag_read      (tag_read),
    .context_read  (context_read),
    .update        (update),
    .lookup        (lookup)
  );

  pdc_slice_update u_update (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .position (w_pos),
    .lookup   (lookup),
    .update   (update)
  );

  // RESPONSE STATIONS
  pdc_slice_inject u_inject (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .response  (update.response),
    .east_a    (e_rsp_a),
    .east_b    (e_rsp_b),
    .west_a    (w_rsp_a),
    .west_b    (w_rsp_b),
    .hold_busy (hold_busy)
  );

  // RING NODE
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reg_error;

  pdc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node           (3'd1 + {1'b0, w_pos}),
    .in_valid       (w_ring_valid),
    .in_data        (w_ring_data),
    .out_valid      (e_ring_valid),
    .out_data       (e_ring_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  pdc_slice_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue          (issue),
    .response_valid (update.response.valid),
    .completion     (update.response.completion),
    .freed          (update.response.freed),
    .result         (update.response.response.result),
    .occupancy      (occupancy),
    .hold_busy      (hold_busy),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

endmodule
