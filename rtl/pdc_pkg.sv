// Shared sizes, word formats and codes of the delivery context cache.
package pdc_pkg;

  // SIZES
  localparam int WAYS = 4;              // ways per set, 3 or 4
  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int QUEUE_DEPTH = 16;      // slice request queue, also the top's credits per slice
  localparam int SCAN_CHAINS = 8;       // chains 0 to 6 on clk, chain 7 on ring_clk
  localparam int SCAN_CORE_CHAINS = 7;

  // REQUEST PORT WORD
  localparam int REQ_W = 112;

  typedef struct packed {
    logic [23:0] fabric_address;        // 111:88
    logic [15:0] pdc_id;                // 87:72, peer PDC ID, or local PDC ID when local is set
    logic [31:0] psn;                   // 71:40
    logic [4:0]  opcode;                // 39:35
    logic        first;                 // 34
    logic        close;                 // 33
    logic        local_id;              // 32
    logic [31:0] tag;                   // 31:0
  } request_t;

  // RESPONSE PORT WORD
  localparam int RSP_W = 96;

  typedef enum logic [3:0] {
    RESULT_ACCEPTED      = 4'd0,        // PSN taken into the window
    RESULT_DUPLICATE     = 4'd1,        // below the window, or its bit already set
    RESULT_OUT_OF_WINDOW = 4'd2,        // offset beyond 63
    RESULT_CREATED       = 4'd3,        // new context, PSN taken as its first packet
    RESULT_NO_CONTEXT    = 4'd4,        // miss without the first-packet flag
    RESULT_NACK_RESOURCE = 4'd5,        // miss with first-packet flag, no free way or no local ID
    RESULT_CLOSING       = 4'd6,        // context is closing, nothing changed
    RESULT_STALE         = 4'd7,        // local ID matches no live context
    RESULT_CLOSE_NOTICE  = 4'd8         // close moved an active context to closing
  } result_t;

  typedef struct packed {
    logic [31:0] tag;                   // 95:64, request tag
    result_t     result;                // 63:60
    logic        port;                  // 59, 0 receive, 1 transmit
    logic [15:0] local_pdc_id;          // 58:43
    logic [31:0] base_psn;              // 42:11, window base after the update
    logic [6:0]  advance;               // 10:4, PSNs the base moved by
    logic [3:0]  reserved;              // 3:0, zero
  } response_t;

  // LOCAL PDC ID
  typedef struct packed {
    logic [3:0]  generation;
    logic [11:0] index;
  } local_id_t;

  // LANE REQUEST WORD
  typedef struct packed {
    logic        valid;
    logic        command;               // 0 port request, 1 free-way command from the reclaim engine
    logic        port;
    logic [1:0]  slice;
    logic [7:0]  set;
    logic [1:0]  way;                   // from the reverse map, or the free-way target
    logic        local_id;
    logic [29:0] key_tag;               // peer key bits 39:10
    logic        id_valid;
    logic [15:0] id;                    // local ID to match, attached new ID, or free-way owner
    logic [31:0] psn;
    logic [4:0]  opcode;
    logic        first;
    logic        close;
    logic [31:0] tag;
  } lane_request_t;

  localparam int LANE_REQ_W = $bits(lane_request_t);

  // LANE RESPONSE WORD
  typedef struct packed {
    logic        valid;
    logic        completion;            // 0 port response, 1 free-way completion
    logic [1:0]  slice;
    logic [7:0]  set;
    logic [1:0]  way;
    logic        freed;                 // completion only, the way went from closing to free
    logic        unused_id_valid;       // an attached ID that no context took
    logic [15:0] unused_id;
    response_t   response;
  } lane_response_t;

  localparam int LANE_RSP_W = $bits(lane_response_t);

  // TAG WORD
  typedef enum logic [1:0] {
    WAY_FREE    = 2'd0,
    WAY_ACTIVE  = 2'd1,
    WAY_CLOSING = 2'd2
  } way_state_t;

  typedef struct packed {
    way_state_t  state;
    logic [29:0] key_tag;
  } way_slot_t;

  // CONTEXT WORD
  typedef struct packed {
    logic [15:0] reserved;
    logic [15:0] id;
    logic [31:0] base_psn;
    logic [63:0] bitmap;                // bit 0 is base_psn, clear between updates
  } context_t;

  // REVERSE MAP ENTRY, two to a word
  typedef struct packed {
    logic        valid;
    logic [1:0]  slice;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [3:0]  generation;
  } map_entry_t;

  // REGISTER RING
  localparam int RING_W = 16;

  typedef enum logic [1:0] {
    RING_STATUS_NONE  = 2'd0,           // no node has answered yet
    RING_STATUS_OK    = 2'd1,
    RING_STATUS_RESET = 2'd2,           // the node's core registers were in reset
    RING_STATUS_ERROR = 2'd3            // no such register
  } ring_status_t;

  typedef struct packed {
    logic         write;
    logic [2:0]   node;                 // 0 top, 1 to 4 slices 0 to 3
    ring_status_t status;
    logic [1:0]   reserved;
    logic [7:0]   address;
  } ring_header_t;

  // CRC-10, polynomial 0x233, initial value zero, key bit 39 first
  function automatic logic [9:0] crc10(input logic [39:0] key);
    logic [9:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[9] ^ key[i];
      crc = {crc[8:0], 1'b0};
      if (feedback)
        crc = crc ^ 10'h233;
    end
    return crc;
  endfunction

endpackage
