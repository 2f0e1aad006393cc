// Crossing words and SRAM tag layout of the lookup engine.
package lookup_pkg;
  import mpls_pkg::*;

  localparam int CTX_W   = $clog2(CONTEXTS);
  localparam int EPOCH_W = 4;

  typedef logic [CTX_W-1:0] ctx_t;

  // SRAM TAG
  typedef struct packed {
    logic [EPOCH_W-1:0] core_epoch;    // gray
    logic [EPOCH_W-1:0] lookup_epoch;  // gray
    logic [2:0]         index;         // window index of the label read
    ctx_t               ctx;
  } tag_t;

  // Tag fields that cross back after the core half has checked the epochs
  typedef struct packed {
    logic [EPOCH_W-1:0] lookup_epoch;  // checked again by the engine
    logic [2:0]         index;
    ctx_t               ctx;
  } rsp_tag_t;

  // DECISION WORDS
  typedef struct packed {
    logic        forward;
    event_e      reason;
    logic [2:0]  popped;
    logic [11:0] payload;  // drop counter, or {egress port, rewrite index}
  } verdict_t;

  typedef struct packed {
    logic [2:0] port;
    verdict_t   verdict;
  } dec_word_t;

  // REQUEST CROSSING
  // Descriptor writes share the request crossing, marked by its top bit.
  typedef struct packed {
    logic [5:0]  index;
    table_desc_t desc;
  } desc_write_t;

  localparam int REQ_W = 1 + $bits(lookup_req_t);

  // SRAM CROSSING WIDTHS
  // Responses cross without the bits that the walk ignores (slot bits 17:16 and
  // result bits 13:12), so a result is carried as {kind, payload}.
  localparam int FIELDS_W     = 14;
  localparam int RD_W_DIRECT  = SRAM_AW + SRAM_TAG_W;
  localparam int RD_W_HASHED  = 2 * SRAM_AW + SRAM_TAG_W;
  localparam int RSP_W_DIRECT = 2 * FIELDS_W + $bits(rsp_tag_t);
  localparam int RSP_W_HASHED = 2 * (20 + FIELDS_W) + $bits(rsp_tag_t);

  function automatic logic [EPOCH_W-1:0] epoch_next(input logic [EPOCH_W-1:0] gray);
    logic [EPOCH_W-1:0] value;
    value[EPOCH_W-1] = gray[EPOCH_W-1];
    for (int i = EPOCH_W - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    value = value + 1'b1;
    return value ^ (value >> 1);
  endfunction

endpackage
