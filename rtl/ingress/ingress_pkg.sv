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
    logic [2:0]  entries;     // stack entries down to S=1, pairs included
    logic        open_stack;  // pairs in the window and no S=1
    logic [10:0] length;      // bus bytes held in the buffer, 0 when nothing was kept
    logic        gen;
  } frame_record_t;

  // Request slot j takes window entry j + 2p, p being the number of
  // entropy-label pairs above that label. One-hot in p, all zero for a slot
  // past the last real label.
  typedef struct packed {
    logic [1:0] slot4;        // entry 4 or 6
    logic [1:0] slot3;        // entry 3 or 5
    logic [2:0] slot2;        // entry 2, 4 or 6
    logic [2:0] slot1;        // entry 1, 3 or 5
    logic [3:0] slot0;        // entry 0, 2, 4 or 6
  } slot_source_t;

  typedef struct packed {
    logic [5:0]                    table_id;
    logic [2:0]                    bottom;    // after compaction
    slot_source_t                  source;
    logic [LABEL_WINDOW-1:0][19:0] labels;    // window entries before compaction
  } request_t;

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

  function automatic event_e status_reason(input rx_status_e status);
    case (status)
      RX_FCS:      return EV_FCS_ERROR;
      RX_RUNT:     return EV_RUNT;
      RX_OVERSIZE: return EV_OVERSIZE;
      default:     return EV_RX_ABORT;
    endcase
  endfunction

endpackage
