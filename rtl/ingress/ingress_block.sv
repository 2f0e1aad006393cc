// Parsers, ingress buffers, imposition and the egress bus arbiter of all ports.
module ingress_block
  import mpls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  port_cfg_t           port_cfg [PORTS],

  // receive streams
  input  logic [PORTS-1:0]    rx_valid,
  output logic [PORTS-1:0]    rx_ready,
  input  beat_t               rx_beat [PORTS],

  // lookup engine
  output logic                lk_valid,
  input  logic                lk_ready,
  output lookup_req_t         lk_req,
  input  logic                dec_valid,
  output logic                dec_ready,
  input  lookup_dec_t         dec,

  // imposition commits
  input  logic                imp_wr_valid,
  output logic                imp_wr_ready,
  input  logic [2:0]          imp_wr_port,
  input  logic [6:0]          imp_wr_index,
  input  imposition_entry_t   imp_wr_data,

  // egress bus
  output logic                bus_valid,
  output beat_t               bus_beat,
  output bus_desc_t           bus_desc,     // valid with bus_beat.sof

  // events and drop statistics
  output logic                ev_valid,
  input  logic                ev_ready,
  output event_t              ev,
  output logic                st_valid,
  input  logic                st_ready,
  output logic [11:0]         st_index,
  output logic [10:0]         st_bytes,

  // drain fence accounting
  input  logic                fence_gen,
  output logic [PORTS-1:0]    frame_enter,      // a frame tagged fence_gen entered
  output logic [PORTS-1:0]    frame_drop,       // a frame left by a drop at ingress
  output logic [PORTS-1:0]    frame_drop_gen
);

endmodule
