// Egress queues, rewrite, counters and the drain fence of all ports.
module egress_block
  import mpls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  port_cfg_t           port_cfg [PORTS],

  // egress bus
  input  logic                bus_valid,
  input  beat_t               bus_beat,
  input  bus_desc_t           bus_desc,

  // transmit streams
  output logic [PORTS-1:0]    tx_valid,
  input  logic [PORTS-1:0]    tx_ready,
  output beat_t               tx_beat [PORTS],

  // rewrite commits
  input  logic                rw_wr_valid,
  output logic                rw_wr_ready,
  input  logic [2:0]          rw_wr_port,
  input  logic [8:0]          rw_wr_index,
  input  rewrite_entry_t      rw_wr_data,

  // events and drop statistics from ingress, clock losses from the MACs
  input  logic                ev_valid,
  output logic                ev_ready,
  input  event_t              ev,
  input  logic                st_valid,
  output logic                st_ready,
  input  logic [11:0]         st_index,
  input  logic [10:0]         st_bytes,
  input  logic [PORTS-1:0]    clock_loss,

  // drain fence
  output logic                fence_gen,
  input  logic [PORTS-1:0]    frame_enter,
  input  logic [PORTS-1:0]    frame_drop,
  input  logic [PORTS-1:0]    frame_drop_gen,
  input  logic                fence_req,       // one-cycle pulse
  output logic                fence_busy,

  // host reads; ack rises with the data and the request drops after it
  input  logic                evt_rd_req,
  input  logic [7:0]          evt_rd_addr,     // {port, event code}
  output logic                evt_rd_ack,
  output logic [31:0]         evt_rd_data,
  input  logic                stat_rd_req,
  input  logic [11:0]         stat_rd_index,
  output logic                stat_rd_ack,
  output logic [31:0]         stat_rd_packets,
  output logic [39:0]         stat_rd_bytes
);

endmodule
