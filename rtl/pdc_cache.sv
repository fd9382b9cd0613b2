// Top level of the delivery context cache with four slices in a row.
module pdc_cache
  import pdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   req_rx_valid,
  output logic                   req_rx_ready,
  input  logic [REQ_W-1:0]       req_rx_data,
  input  logic                   req_tx_valid,
  output logic                   req_tx_ready,
  input  logic [REQ_W-1:0]       req_tx_data,

  output logic                   rsp_a_valid,
  output logic [RSP_W-1:0]       rsp_a_data,
  output logic                   rsp_b_valid,
  output logic [RSP_W-1:0]       rsp_b_data,

  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  pdc_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .ring_reset_n (ring_reset_n)
  );

  // INGRESS
  logic                  map_init_done;
  logic                  fill_done;
  logic                  init_done_q;
  logic [1:0]            accepted;
  logic [1:0]            read_waiting;
  logic [1:0][10:0]      read_address;
  logic [1:0]            read_grant;
  logic [1:0][11:0]      lookup_index;
  logic [1:0][11:0]      lookup_location;
  logic [1:0]            request_valid;
  lane_request_t [1:0]   request;
  logic [1:0]            request_go;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      init_done_q <= 1'b0;
    else
      init_done_q <= map_init_done & fill_done;
  end

  pdc_top_ingress #(
    .PORT (1'b0)
  ) u_ingress_rx (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .init_done        (init_done_q),
    .req_valid        (req_rx_valid),
    .req_ready        (req_rx_ready),
    .req_data         (req_rx_data),
    .accepted         (accepted[0]),
    .map_read_waiting (read_waiting[0]),
    .map_read_address (read_address[0]),
    .map_read_grant   (read_grant[0]),
    .lookup_index     (lookup_index[0]),
    .lookup_location  (lookup_location[0]),
    .request_valid    (request_valid[0]),
    .request          (request[0]),
    .request_go       (request_go[0])
  );

  pdc_top_ingress #(
    .PORT (1'b1)
  ) u_ingress_tx (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .init_done        (init_done_q),
    .req_valid        (req_tx_valid),
    .req_ready        (req_tx_ready),
    .req_data         (req_tx_data),
    .accepted         (accepted[1]),
    .map_read_waiting (read_waiting[1]),
    .map_read_address (read_address[1]),
    .map_read_grant   (read_grant[1]),
    .lookup_index     (lookup_index[1]),
    .lookup_location  (lookup_location[1]),
    .request_valid    (request_valid[1]),
    .request          (request[1]),
    .request_go       (request_go[1])
  );

  // RESPONSE REGISTERS
  logic [SLICES-1:0][LANE_REQ_W-1:0] request_a;
  logic [SLICES-1:0][LANE_REQ_W-1:0] request_b;
  logic [SLICES-1:0][LANE_RSP_W-1:0] response_a;
  logic [SLICES-1:0][LANE_RSP_W-1:0] response_b;
  lane_response_t [1:0]            response;

  pdc_top_response u_response (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .lane_a      (response_a[0]),
    .lane_b      (response_b[0]),
    .response    (response),
    .rsp_a_valid (rsp_a_valid),
    .rsp_a_data  (rsp_a_data),
    .rsp_b_valid (rsp_b_valid),
    .rsp_b_data  (rsp_b_data)
  );

  // MAP WRITES FROM RESPONSES
  logic [1:0]            created;
  logic [1:0][11:0]      create_index;
  map_entry_t [1:0]      create_entry;
  logic [1:0]            unused_valid;
  local_id_t [1:0]       unused_id;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      // verilator lint_off UNUSEDSIGNAL
      lane_response_t word;             // the freed flag belongs to the reclaim engine
      // verilator lint_on UNUSEDSIGNAL
      local_id_t      id;
      map_entry_t     entry;
      word = response[p];
      id = word.response.local_pdc_id;
      created[p] = word.valid & ~word.completion & (word.response.result == RESULT_CREATED);
      entry.valid = 1'b1;
      entry.slice = word.slice;
      entry.set = word.set;
      entry.way = word.way;
      entry.generation = id.generation;
      create_index[p] = id.index;
      create_entry[p] = entry;
      unused_valid[p] = word.valid & ~word.completion & word.unused_id_valid;
      unused_id[p] = word.unused_id;
    end
  end

  // REVERSE MAP
  logic                  create_done;
  logic                  clear_valid;
  local_id_t             clear_id;
  logic                  clear_done;
  logic                  generation_request;
  logic [11:0]           generation_index;
  logic                  generation_taken;
  logic                  generation_valid;
  local_id_t             generation_id;
  logic [1:0]            map_enable;
  logic                  map_write;
  logic [1:0][10:0]      map_address;
  logic [38:0]           map_write_data;
  logic [1:0][38:0]      map_read_data;

  pdc_top_revmap u_map (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .init_done          (map_init_done),
    .read_waiting       (read_waiting),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .lookup_index       (lookup_index),
    .lookup_location    (lookup_location),
    .create_valid       (created),
    .create_index       (create_index),
    .create_entry       (create_entry),
    .create_done        (create_done),
    .clear_valid        (clear_valid),
    .clear_id           (clear_id),
    .clear_done         (clear_done),
    .generation_request (generation_request),
    .generation_index   (generation_index),
    .generation_taken   (generation_taken),
    .generation_valid   (generation_valid),
    .generation_id      (generation_id),
    .macro_enable       (map_enable),
    .macro_write        (map_write),
    .macro_address      (map_address),
    .macro_write_data   (map_write_data),
    .macro_read_data    (map_read_data)
  );

  pdc_sram_2048x39 u_revmap0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[0]),
    .write      (map_write),
    .address    (map_address[0]),
    .write_data (map_write_data),
    .read_data  (map_read_data[0])
  );

  pdc_sram_2048x39 u_revmap1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[1]),
    .write      (map_write),
    .address    (map_address[1]),
    .write_data (map_write_data),
    .read_data  (map_read_data[1])
  );

  // FREE IDS
  logic                  bitmap_read_enable;
  logic [5:0]            bitmap_read_address;
  logic [63:0]           bitmap_read_data;
  logic                  bitmap_write_enable;
  logic [5:0]            bitmap_write_address;
  logic [63:0]           bitmap_write_data;
  logic [63:0]           bitmap_write_mask;
  logic                  set_valid;
  logic [11:0]           set_index;
  logic                  set_taken;
  logic [1:0]            freed;
  logic [12:0]           bound_count;
  logic                  all_bound;
  logic [1:0]            id_take_count;
  logic [3:0]            id_level;
  local_id_t [1:0]       id_head;

  pdc_top_freeid u_freeid (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .fill_done            (fill_done),
    .bitmap_read_enable   (bitmap_read_enable),
    .bitmap_read_address  (bitmap_read_address),
    .bitmap_read_data     (bitmap_read_data),
    .bitmap_write_enable  (bitmap_write_enable),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .bitmap_write_mask    (bitmap_write_mask),
    .generation_request   (generation_request),
    .generation_index     (generation_index),
    .generation_taken     (generation_taken),
    .generation_valid     (generation_valid),
    .generation_id        (generation_id),
    .create_done          (create_done),
    .set_valid            (set_valid),
    .set_index            (set_index),
    .set_taken            (set_taken),
    .unused_valid         (unused_valid),
    .unused_id            (unused_id),
    .created              (created),
    .freed                (freed),
    .bound_count          (bound_count),
    .all_bound            (all_bound),
    .take_count           (id_take_count),
    .queue_level          (id_level),
    .queue_head           (id_head)
  );

  pdc_regfile_64x64 u_freemap (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (bitmap_read_enable),
    .read_address  (bitmap_read_address),
    .read_data     (bitmap_read_data),
    .write_enable  (bitmap_write_enable),
    .write_address (bitmap_write_address),
    .write_data    (bitmap_write_data),
    .write_mask    (bitmap_write_mask)
  );

  // RECLAIM
  localparam int RECLAIM_DEPTH = 16;    // closes in the slices plus notices waiting

  logic [4:0]            notice_level;
  logic                  command_valid;
  logic                  command_forced;
  lane_request_t         command;
  logic                  command_go;

  pdc_top_reclaim #(
    .DEPTH (RECLAIM_DEPTH)
  ) u_reclaim (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .response       (response),
    .notice_level   (notice_level),
    .clear_valid    (clear_valid),
    .clear_id       (clear_id),
    .clear_done     (clear_done),
    .command_valid  (command_valid),
    .command_forced (command_forced),
    .command        (command),
    .command_go     (command_go),
    .set_valid      (set_valid),
    .set_index      (set_index),
    .set_taken      (set_taken),
    .freed          (freed)
  );

  // STEERING
  lane_request_t         lane_a;
  lane_request_t         lane_b;

  pdc_top_steer #(
    .RECLAIM_DEPTH (RECLAIM_DEPTH)
  ) u_steer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rx_valid       (request_valid[0]),
    .rx_request     (request[0]),
    .rx_go          (request_go[0]),
    .tx_valid       (request_valid[1]),
    .tx_request     (request[1]),
    .tx_go          (request_go[1]),
    .command_valid  (command_valid),
    .command_forced (command_forced),
    .command        (command),
    .command_go     (command_go),
    .id_level       (id_level),
    .id_head        (id_head),
    .all_bound      (all_bound),
    .id_take_count  (id_take_count),
    .notice_level   (notice_level),
    .response       (response),
    .lane_a         (lane_a),
    .lane_b         (lane_b)
  );

  assign request_a[0] = lane_a;
  assign request_b[0] = lane_b;

  // REGISTER RING
  logic [SLICES:0]             chain_valid;
  logic [SLICES:0][RING_W-1:0] chain_data;
  logic                        reg_access;
  logic                        reg_write;
  logic [7:0]                  reg_address;
  logic [15:0]                 reg_write_data;
  logic [15:0]                 reg_read_data;
  logic                        reg_error;

  pdc_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .core_rst_n     (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .chain_valid    (chain_valid[0]),
    .chain_data     (chain_data[0]),
    .return_valid   (chain_valid[SLICES]),
    .return_data    (chain_data[SLICES]),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  pdc_top_registers u_registers (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .init_done      (init_done_q),
    .bound_count    (bound_count),
    .queue_level    (id_level),
    .rx_accepted    (accepted[0]),
    .tx_accepted    (accepted[1]),
    .reclaimed      (set_taken)
  );

  // SLICES
  // The scan ports are chained through the slices here and restitched by
  // the flow.
  logic [SLICES:0][SCAN_CHAINS-1:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLICES];

  pdc_slice u_slice0 (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .w_rst_n      (core_reset_n),
    .w_ring_rst_n (ring_reset_n),
    .w_pos        (2'd0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .w_scan_in    (scan_chain[0]),
    .w_ring_valid (chain_valid[0]),
    .w_ring_data  (chain_data[0]),
    .w_req_a      (request_a[0]),
    .w_req_b      (request_b[0]),
    .w_rsp_a      (response_a[0]),
    .w_rsp_b      (response_b[0]),
    .e_req_a      (request_a[1]),
    .e_req_b      (request_b[1]),
    .e_rsp_a      (response_a[1]),
    .e_rsp_b      (response_b[1]),
    .e_ring_valid (chain_valid[1]),
    .e_ring_data  (chain_data[1]),
    .e_scan_out   (scan_chain[1])
  );

  pdc_slice u_slice1 (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .w_rst_n      (core_reset_n),
    .w_ring_rst_n (ring_reset_n),
    .w_pos        (2'd1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .w_scan_in    (scan_chain[1]),
    .w_ring_valid (chain_valid[1]),
    .w_ring_data  (chain_data[1]),
    .w_req_a      (request_a[1]),
    .w_req_b      (request_b[1]),
    .w_rsp_a      (response_a[1]),
    .w_rsp_b      (response_b[1]),
    .e_req_a      (request_a[2]),
    .e_req_b      (request_b[2]),
    .e_rsp_a      (response_a[2]),
    .e_rsp_b      (response_b[2]),
    .e_ring_valid (chain_valid[2]),
    .e_ring_data  (chain_data[2]),
    .e_scan_out   (scan_chain[2])
  );

  pdc_slice u_slice2 (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .w_rst_n      (core_reset_n),
    .w_ring_rst_n (ring_reset_n),
    .w_pos        (2'd2),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .w_scan_in    (scan_chain[2]),
    .w_ring_valid (chain_valid[2]),
    .w_ring_data  (chain_data[2]),
    .w_req_a      (request_a[2]),
    .w_req_b      (request_b[2]),
    .w_rsp_a      (response_a[2]),
    .w_rsp_b      (response_b[2]),
    .e_req_a      (request_a[3]),
    .e_req_b      (request_b[3]),
    .e_rsp_a      (response_a[3]),
    .e_rsp_b      (response_b[3]),
    .e_ring_valid (chain_valid[3]),
    .e_ring_data  (chain_data[3]),
    .e_scan_out   (scan_chain[3])
  );

  pdc_slice u_slice3 (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .w_rst_n      (core_reset_n),
    .w_ring_rst_n (ring_reset_n),
    .w_pos        (2'd3),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .w_scan_in    (scan_chain[3]),
    .w_ring_valid (chain_valid[3]),
    .w_ring_data  (chain_data[3]),
    .w_req_a      (request_a[3]),
    .w_req_b      (request_b[3]),
    .w_rsp_a      (response_a[3]),
    .w_rsp_b      (response_b[3]),
    // verilator lint_off PINCONNECTEMPTY
    .e_req_a      (),
    .e_req_b      (),
    // verilator lint_on PINCONNECTEMPTY
    .e_rsp_a      ('0),
    .e_rsp_b      ('0),
    .e_ring_valid (chain_valid[4]),
    .e_ring_data  (chain_data[4]),
    .e_scan_out   (scan_chain[4])
  );

endmodule
