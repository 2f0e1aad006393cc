// Shared types, sizes and register addresses of the label termination engine.
// verilator lint_off UNUSEDPARAM
// Every unit imports the package and each uses only some of its constants.
package mpls_pkg;

  // SIZES
  localparam int PORTS          = 8;
  localparam int LABEL_WINDOW   = 7;     // labels parsed from the first 48 bytes
  localparam int PARSE_BYTES    = 48;
  localparam int CONTEXTS       = 32;
  localparam int PORT_CREDITS   = 8;     // lookups outstanding per ingress port
  localparam int TABLES         = 64;
  localparam int FRAME_MIN      = 64;    // with FCS
  localparam int FRAME_MAX      = 1536;  // with FCS
  localparam int BUS_FRAME_MAX  = FRAME_MAX - 4;
  localparam int SRAM_AW        = 20;
  localparam int SRAM_DW        = 36;
  localparam int SRAM_TAG_W     = 16;
  localparam int SRAM_READ_LATENCY = 4;  // core_clk edges from address output register to data input register
  localparam int IMPOSITION_ENTRIES = 128;
  localparam int REWRITE_ENTRIES    = 512;
  localparam int TUNNEL_COUNTERS    = 4096;

  // FRAME STREAM
  // One 64-bit beat of a frame in core_clk. Byte 0 of the frame is in data[63:56].
  typedef enum logic [2:0] {
    RX_OK       = 3'd0,
    RX_FCS      = 3'd1,
    RX_RUNT     = 3'd2,
    RX_OVERSIZE = 3'd3,
    RX_ABORT    = 3'd4
  } rx_status_e;

  typedef struct packed {
    logic        sof;
    logic        eof;
    logic [2:0]  last_bytes;  // valid bytes of an eof beat, 0 means 8
    rx_status_e  status;      // meaningful on eof only
    logic [63:0] data;
  } beat_t;                   // 72 bits

  // EVENTS AND DROP REASONS
  // Per-port event counters. Codes 0, 2 to 15, 19 and 20 count on the ingress
  // port, 1, 16, 17 and 21 on the egress port, 18 on the port whose clock failed.
  typedef enum logic [4:0] {
    EV_RX_OK              = 5'd0,
    EV_TX_OK              = 5'd1,
    EV_FCS_ERROR          = 5'd2,
    EV_RUNT               = 5'd3,
    EV_OVERSIZE           = 5'd4,
    EV_RX_ABORT           = 5'd5,
    EV_INGRESS_OVERFLOW   = 5'd6,
    EV_NOT_MPLS           = 5'd7,
    EV_TTL_EXPIRED        = 5'd8,
    EV_NO_ENTRY           = 5'd9,
    EV_DROP_RESULT        = 5'd10,
    EV_NEXT_AT_BOTTOM     = 5'd11,
    EV_TERM_NOT_BOTTOM    = 5'd12,
    EV_OUT_OF_RANGE       = 5'd13,
    EV_LOOKUP_RESET       = 5'd14,
    EV_IMPOSITION_INVALID = 5'd15,
    EV_EGRESS_FULL        = 5'd16,
    EV_REWRITE_INVALID    = 5'd17,
    EV_CLOCK_LOSS         = 5'd18,
    EV_RX_FIFO_FULL       = 5'd19,   // frame started while the receive FIFO was full
    EV_ENTROPY_MALFORMED  = 5'd20,   // entropy label indicator at the bottom, in entry 6 or with no real label
    EV_TX_DISABLED        = 5'd21    // egress port disabled, at admission or at the queue head
  } event_e;

  // RESULT CODE
  typedef enum logic [1:0] {
    RES_EMPTY     = 2'b00,
    RES_NEXT      = 2'b01,
    RES_TERMINATE = 2'b10,
    RES_DROP      = 2'b11
  } result_kind_e;

  typedef logic [15:0] result_t;  // [15:14] kind, next [5:0] table, terminate [11:9] port [8:0] rewrite, drop [11:0] counter

  // TABLE DESCRIPTOR
  // Direct: size is the number of labels covered. Hashed: size is the words of one half, a power of two.
  typedef struct packed {
    logic        valid;
    logic [19:0] seed;
    logic [20:0] size;
    logic [19:0] base;
  } table_desc_t;  // 62 bits

  // LOOKUP REQUEST AND DECISION
  typedef struct packed {
    logic [2:0]                    port;
    logic [5:0]                    table_id;  // table of the top label
    logic [2:0]                    bottom;    // window index of the S=1 label, 7 when none
    logic [LABEL_WINDOW-1:0][19:0] labels;    // labels[0] is the top label
  } lookup_req_t;

  typedef struct packed {
    logic [2:0]  port;
    logic        forward;
    event_e      reason;         // drop reason when forward is low
    logic [2:0]  egress_port;
    logic [8:0]  rewrite_index;
    logic [11:0] counter_index;  // drop result's counter, or {egress_port, rewrite_index}
    logic [2:0]  popped;         // labels consumed, 1 to 7
  } lookup_dec_t;

  // SRAM PORTS
  typedef struct packed {
    logic                  pair;   // hashed variant: two reads in consecutive cycles
    logic [SRAM_AW-1:0]    addr0;
    logic [SRAM_AW-1:0]    addr1;
    logic [SRAM_TAG_W-1:0] tag;
  } sram_rd_req_t;

  typedef struct packed {
    logic [SRAM_DW-1:0]    data0;
    logic [SRAM_DW-1:0]    data1;
    logic [SRAM_TAG_W-1:0] tag;
  } sram_rd_rsp_t;

  // ON-CHIP TABLE ENTRIES
  typedef enum logic [1:0] {
    ET_IPV4       = 2'd0,
    ET_IPV6       = 2'd1,
    ET_MPLS       = 2'd2,
    ET_IP_VERSION = 2'd3   // 0x0800 or 0x86DD from the first payload nibble
  } ethertype_sel_e;

  typedef struct packed {
    logic           valid;
    ethertype_sel_e ethertype;
    logic           vlan_enable;
    logic [11:0]    vid;
    logic [7:0]     spare;
    logic [47:0]    dst_mac;
  } rewrite_entry_t;  // 72 bits, one word

  typedef struct packed {
    // word 1
    logic [23:0] spare1;
    logic        vid_tagged;     // entry serves tagged frames of this vid, else untagged ones
    logic [11:0] vid;
    logic [7:0]  ttl;
    logic [2:0]  tc;
    logic [11:0] counter_index;
    logic [8:0]  rewrite_index;
    logic [2:0]  egress_port;
    // word 0
    logic        valid;
    logic [1:0]  count;          // labels imposed, 1 to 3
    logic [8:0]  spare0;
    logic [19:0] label2;
    logic [19:0] label1;
    logic [19:0] label0;         // outermost
  } imposition_entry_t;  // 144 bits, two words

  // EGRESS BUS
  typedef struct packed {
    logic [2:0]  egress_port;
    logic [10:0] length;         // bus bytes, without FCS
    logic [5:0]  strip;          // bytes removed from the front at egress
    logic [8:0]  rewrite_index;
    logic [2:0]  tc;
    logic [11:0] counter_index;
    logic        fence_gen;
  } bus_desc_t;

  // PORT CONFIGURATION
  typedef enum logic { ROLE_NETWORK = 1'b0, ROLE_ATTACHMENT = 1'b1 } port_role_e;

  typedef struct packed {
    logic        enable;
    port_role_e  role;
    logic [5:0]  top_table;
    logic [47:0] mac;
  } port_cfg_t;

  // REGISTER MAP
  // 32-bit registers at 16-bit word addresses.
  localparam logic [15:0] REG_ID            = 16'h0000;  // reads 0x4D504C53
  localparam logic [15:0] REG_VERSION       = 16'h0001;  // [0] hashed, [15:8] version
  localparam logic [15:0] REG_SCRATCH       = 16'h0002;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0003;  // write 1 to clear
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] REG_PHY_CONTROL   = 16'h0005;  // [0] left PHY reset, [1] right PHY reset
  localparam logic [15:0] REG_MDIO_COMMAND  = 16'h0006;
  localparam logic [15:0] REG_MDIO_STATUS   = 16'h0007;
  localparam logic [15:0] REG_SRAM_DONE     = 16'h0008;  // words written to SRAM, kept in reg_clk
  localparam logic [15:0] REG_RESET_SEEN    = 16'h0009;  // [0] core_clk, [1] lookup_clk reset seen, write 1 to clear

  localparam logic [15:0] REG_FENCE         = 16'h0010;  // write requests, read [0] busy
  localparam logic [15:0] REG_SRAM_ADDR     = 16'h0011;
  localparam logic [15:0] REG_SRAM_WDATA    = 16'h0012;  // bits 35:32, then bits 31:0 which queues the word
  localparam logic [15:0] REG_SRAM_STATUS   = 16'h0013;  // [0] write lost (write 1 to clear), [1] writes pending
  localparam logic [15:0] REG_DESC_INDEX    = 16'h0020;
  localparam logic [15:0] REG_DESC_BASE     = 16'h0021;
  localparam logic [15:0] REG_DESC_SIZE     = 16'h0022;
  localparam logic [15:0] REG_DESC_SEED     = 16'h0023;  // [19:0] seed, [31] valid
  localparam logic [15:0] REG_DESC_COMMIT   = 16'h0024;
  localparam logic [15:0] REG_RW_SELECT     = 16'h0030;  // [11:9] port, [8:0] index
  localparam logic [15:0] REG_RW_DATA0      = 16'h0031;  // entry bits 31:0
  localparam logic [15:0] REG_RW_DATA1      = 16'h0032;  // entry bits 63:32
  localparam logic [15:0] REG_RW_DATA2      = 16'h0033;  // entry bits 71:64
  localparam logic [15:0] REG_RW_COMMIT     = 16'h0034;
  localparam logic [15:0] REG_IMP_SELECT    = 16'h0040;  // [9:7] port, [6:0] index
  localparam logic [15:0] REG_IMP_DATA0     = 16'h0041;  // entry bits 31:0, DATA1 to DATA4 follow
  localparam logic [15:0] REG_IMP_COMMIT    = 16'h0046;
  localparam logic [15:0] REG_LOOKUP_STATUS = 16'h0050;  // [5:0] contexts in use, [13:8] peak since read
  localparam logic [15:0] REG_LOOKUP_STALE  = 16'h0051;
  localparam logic [15:0] REG_SRAM_READS    = 16'h0052;
  localparam logic [15:0] REG_SRAM_WAIT_MAX = 16'h0053;  // longest write wait in core_clk cycles

  localparam logic [15:0] REG_PORT_BASE     = 16'h0100;  // + 16 * port
  localparam int          PORT_CONFIG       = 0;         // [0] enable, [1] role, [13:8] top table
  localparam int          PORT_MAC_LOW      = 1;
  localparam int          PORT_MAC_HIGH     = 2;         // MAC_LOW and MAC_HIGH are staged
  localparam int          PORT_STATUS       = 3;         // [0] clock good, [1] held in reset
  localparam int          PORT_MAC_COMMIT   = 4;         // write applies both staged MAC words at once
  localparam logic [15:0] REG_EVENT_BASE    = 16'h0200;  // + 32 * port + event code
  localparam logic [15:0] REG_TUNNEL_BASE   = 16'h4000;  // + 4 * counter: packets, bytes 31:0, bytes 39:32

  localparam logic [31:0] ID_VALUE          = 32'h4D50_4C53;

  // IRQ bits
  localparam int IRQ_FENCE_DONE = 0;
  localparam int IRQ_SRAM_LOST  = 1;
  localparam int IRQ_CLOCK      = 2;
  localparam int IRQ_MDIO_DONE  = 3;
  localparam int IRQ_HOST_OVERRUN = 4;

endpackage
// verilator lint_on UNUSEDPARAM
