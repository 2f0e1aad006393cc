// Internal sizes and records of the ingress side.
package ingress_pkg;
  import mpls_pkg::*;

  // SIZES
  localparam int PORT_W       = $clog2(PORTS);
  localparam int BUFFER_DEPTH = 512;                       // beats per ingress buffer
  localparam int PTR_W        = $clog2(BUFFER_DEPTH) + 1;  // with wrap bit
  localparam int RECORDS      = 32;                        // complete frames waiting per port
  localparam int REQUESTS     = 8;                         // parsed requests waiting per port
  localparam int DECISIONS    = 32;                        // decisions waiting for release per port
  localparam int ORPHANS      = 16;                        // events of frames that found no record
  localparam int IMP_WORDS    = 4;                         // 36-bit table words per imposition entry
  localparam int IMP_AW       = $clog2(IMPOSITION_ENTRIES * IMP_WORDS);

  // QUEUE ENTRIES
  typedef struct packed {
    logic        ok;          // receive status good
    logic        drop;        // dropped at entry, reason below
    event_e      reason;
    logic        lookup;      // a request was queued, a decision will follow
    logic        vlan;
    logic        with_vid;    // tagged with a VID other than 0
    logic [11:0] vid;
    logic [2:0]  tc;          // TC of the first real label
    logic [2:0]  entries;     // stack entries down to S=1, pairs included, 0 when none has S=1
    logic [10:0] length;      // bus bytes held in the buffer, 0 when nothing was kept
    logic        gen;
  } frame_record_t;

  typedef struct packed {
    logic [5:0]                    table_id;
    logic [2:0]                    bottom;    // after compaction, 7 when no entry has S=1 and no pair
    logic [LABEL_WINDOW-1:0]       eli;       // entropy label indicators down to the bottom
    logic [LABEL_WINDOW-1:0][19:0] labels;    // window entries, pairs included
  } request_t;

  // Request slot j takes window entry j + 2p, p being the number of pairs
  // above that label. One-hot in p, all zero past the last real label.
  typedef struct packed {
    logic [1:0] slot4;        // entry 4 or 6
    logic [1:0] slot3;        // entry 3 or 5
    logic [2:0] slot2;        // entry 2, 4 or 6
    logic [2:0] slot1;        // entry 1, 3 or 5
    logic [3:0] slot0;        // entry 0, 2, 4 or 6
  } slot_source_t;

  // A popped request as offered to the arbiter, with its slot sources.
  typedef struct packed {
    logic [5:0]                    table_id;
    logic [2:0]                    bottom;    // after compaction
    slot_source_t                  source;
    logic [LABEL_WINDOW-1:0][19:0] labels;    // window entries, pairs included
  } offer_t;

  typedef struct packed {
    logic       ok;
    event_e     reason;
  } orphan_t;

  // RELEASED FRAME
  typedef struct packed {
    logic [PTR_W-1:0] start;
    logic [7:0]       beats;
    bus_desc_t        desc;
    logic             impose;
    logic             vlan;
    logic [1:0]       count;
    logic [95:0]      labels;  // imposed labels, bottom label in bits 31:0
  } slot_t;

  // Slot sources of a request. Without pairs every slot keeps its entry. The
  // terms list the orders of real labels (R) and pairs (P) above the source
  // entry, and each term is at most seven ELI flags wide. Two ELI flags are
  // never adjacent, because the entry after an ELI is its EL.
  function automatic slot_source_t slot_sources(input logic [LABEL_WINDOW-1:0] e);
    slot_source_t source;
    source.slot0 = {e[0] && e[2] && e[4] && !e[6], e[0] && e[2] && !e[4], e[0] && !e[2], !e[0]};
    source.slot1 = {!e[4] && !e[5] && (!e[0] && e[1] && e[3]            // R P P
                                             || e[0] && !e[2] && e[3]          // P R P
                                             || e[0] && e[2]),                 // P P R
                          !e[3] && (!e[0] && e[1] || e[0] && !e[2]),           // R P, P R
                          !e[0] && !e[1]};
    source.slot2 = {!e[5] && !e[6] && (!e[0] && !e[1] && e[2] && e[4]    // R R P P
                                             || !e[0] && e[1] && !e[3] && e[4] // R P R P
                                             || !e[0] && e[1] && e[3]          // R P P R
                                             || e[0] && !e[2] && !e[3] && e[4] // P R R P
                                             || e[0] && !e[2] && e[3]          // P R P R
                                             || e[0] && e[2] && !e[4]),        // P P R R
                          !e[3] && !e[4] && (!e[0] && !e[1] && e[2]            // R R P
                                             || !e[0] && e[1]                  // R P R
                                             || e[0] && !e[2]),                // P R R
                          !e[0] && !e[1] && !e[2]};
    source.slot3 = {!e[4] && !e[5] && (!e[0] && !e[1] && !e[2] && e[3]   // R R R P
                                             || !e[0] && !e[1] && e[2]         // R R P R
                                             || !e[0] && e[1] && !e[3]         // R P R R
                                             || e[0] && !e[2] && !e[3]),       // P R R R
                          !e[0] && !e[1] && !e[2] && !e[3]};
    source.slot4 = {!e[5] && !e[6] && (!e[0] && !e[1] && !e[2] && !e[3] && e[4]
                                             || !e[0] && !e[1] && !e[2] && e[3]
                                             || !e[0] && !e[1] && e[2] && !e[4]
                                             || !e[0] && e[1] && !e[3] && !e[4]
                                             || e[0] && !e[2] && !e[3] && !e[4]),
                          !e[0] && !e[1] && !e[2] && !e[3] && !e[4]};
    return source;
  endfunction

  // Bottom after compaction. Without pairs it stays, 7 included. With pairs it
  // is the last real label at or above the S=1 entry.
  function automatic logic [2:0] compact_bottom(input logic [2:0] bottom, input logic [LABEL_WINDOW-1:0] eli);
    logic [2:0] pairs, last_entry;
    pairs = 3'd0;
    for (int k = 0; k < LABEL_WINDOW; k++) pairs = pairs + 3'(eli[k]);
    last_entry = bottom == 3'd7 ? 3'd6 : bottom;
    return pairs == 3'd0 ? bottom : last_entry - {pairs[1:0], 1'b0};
  endfunction

  function automatic event_e status_reason(input rx_status_e status);
    case (status)
      RX_FCS:      return EV_FCS_ERROR;
      RX_RUNT:     return EV_RUNT;
      RX_OVERSIZE: return EV_OVERSIZE;
      default:     return EV_RX_ABORT;
    endcase
  endfunction

endpackage
