// Pipeline register formats inside the context slice.
package pdc_slice_pkg;

  import pdc_pkg::*;

  // STAGE A REGISTER
  typedef struct packed {
    logic         valid;
    logic         command;
    logic         port;
    logic [7:0]   set;
    logic [1:0]   way;                  // way acted on, zero when none
    result_t      result;               // final unless window_update is set
    logic         window_update;        // ACCEPTED or DUPLICATE, settled by the bitmap
    logic         window_miss;          // DUPLICATE or OUT_OF_WINDOW, settled by the sign
    logic [5:0]   offset;               // PSN offset from the base, in window
    logic         create;
    logic         report_context;       // response carries the context's ID and base
    logic         report_request_id;    // response carries the request's ID, base zero
    logic         slot_write;
    way_state_t   slot_state;           // new state of the way's slot
    logic [29:0]  key_tag;
    logic         freed;
    logic         unused_id_valid;
    logic [15:0]  request_id;
    logic [31:0]  psn;
    logic [31:0]  request_tag;
    logic [127:0] tag_word;
    logic [15:0]  id;                   // selected context
    logic [31:0]  base_psn;
    logic [63:0]  bitmap;
  } lookup_t;

  // STAGE B REGISTER
  typedef struct packed {
    logic           tag_write;
    logic           context_write;
    logic [7:0]     set;
    logic [1:0]     way;
    logic [127:0]   tag_word;
    context_t       context_word;
    lane_response_t response;
  } update_t;

endpackage
