// Egress bus arbiter: whole frames in round-robin, one beat per cycle, labels written on the way.
module ingress_bus
  import mpls_pkg::*;
  import ingress_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [PORTS-1:0]  slot_valid,
  input  slot_t             slot [PORTS],
  output logic [PORTS-1:0]  take,
  output logic              stream_active,
  output logic [PORT_W-1:0] stream_port,
  output logic [PTR_W-1:0]  stream_addr,
  input  beat_t             read_data [PORTS],

  output logic              bus_valid,
  output beat_t             bus_beat,
  output bus_desc_t         bus_desc
);

  // NEXT GRANT
  // The next frame is chosen and its slot copied while the current frame is
  // still streaming, so the switch at its last beat is a plain register load.
  // The choice is renewed every other cycle until four beats remain, so ports
  // that become ready late still get their turn. Every released frame has at
  // least eight beats, more than the three cycles from a switch to a choice.
  // The slot flags are registered before the round-robin search, with the
  // slot taken in the same cycle already removed. The search works on one-hot
  // vectors: the lowest offered port after the streaming one, or else the
  // lowest offered port, so the streaming port itself comes last.
  logic              pick_valid, next_valid;
  logic [PORTS-1:0]  pick_hot, offered, after, masked, pick;
  logic [PORT_W-1:0] next_port;
  slot_t             picked_slot, next_slot;
  logic              switch_now, final_beat, repick;
  logic [7:0]        left;

  assign switch_now = next_valid && (!stream_active || final_beat);
  assign repick     = !pick_valid && |offered && (!next_valid || (stream_active && left > 8'd4));

  always_comb begin
    take = '0;
    if (switch_now) take[next_port] = 1'b1;
    masked = offered & after;
    pick   = masked != '0 ? lowest(masked) : lowest(offered);
    picked_slot = '0;
    for (int p = 0; p < PORTS; p++) if (pick_hot[p]) picked_slot = picked_slot | slot[p];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offered    <= '0;
      pick_valid <= 1'b0;
      pick_hot   <= '0;
      next_valid <= 1'b0;
      next_port  <= '0;
      after      <= ~PORTS'(1);
    end else begin
      offered    <= slot_valid & ~take;
      pick_valid <= repick;
      if (repick) pick_hot <= pick;
      if (pick_valid) begin
        next_valid <= 1'b1;
        for (int p = 0; p < PORTS; p++) if (pick_hot[p]) next_port <= PORT_W'(p);
      end
      if (switch_now) begin
        next_valid <= 1'b0;
        for (int p = 0; p < PORTS; p++) after[p] <= PORT_W'(p) > next_port;
      end
    end

  always_ff @(posedge clk)
    if (pick_valid) next_slot <= picked_slot;

  // LABEL OVERLAY
  // The imposed labels end at the last byte of the customer header (byte 13, or
  // 17 when tagged), so they cover bytes 2 to 17 of the first three beats.
  logic [23:0][7:0] overlay_next, overlay;
  logic [23:0]      mask_next, mask;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      overlay_next[23-b] = 8'd0;
      mask_next[23-b]    = 1'b0;
      for (int k = 0; k < 12; k++) begin
        if (b == k + (next_slot.vlan ? 6 : 2)) begin
          overlay_next[23-b] = next_slot.labels[95 - 8*k -: 8];
          mask_next[23-b]    = next_slot.impose && k >= 12 - 4 * int'(next_slot.count);
        end
      end
    end
  end

  // STREAM
  logic [1:0] beat_index;   // stops at 3
  bus_desc_t  desc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_port   <= '0;
      left          <= '0;
      final_beat    <= 1'b0;
    end else if (switch_now) begin
      stream_active <= 1'b1;
      stream_port   <= next_port;
      left          <= next_slot.beats;
      final_beat    <= next_slot.beats == 8'd1;
    end else if (stream_active) begin
      stream_active <= !final_beat;
      left          <= left - 8'd1;
      final_beat    <= left == 8'd2;
    end

  always_ff @(posedge clk)
    if (switch_now) begin
      stream_addr <= next_slot.start;
      beat_index  <= 2'd0;
      desc        <= next_slot.desc;
      overlay     <= overlay_next;
      mask        <= mask_next;
    end else begin
      stream_addr <= stream_addr + PTR_W'(1);
      if (beat_index != 2'd3) beat_index <= beat_index + 2'd1;
    end

  // READ PIPELINE
  // Three stages follow the issue in the port (block RAM latch, its output
  // register and the port register), and a fourth merges the ports in two
  // halves.
  logic              stage1_valid, stage2_valid, stage3_valid, stage4_valid;
  logic [63:0]       stage1_overlay, stage2_overlay, stage3_overlay, stage4_overlay;
  logic [7:0]        stage1_mask, stage2_mask, stage3_mask, stage4_mask;
  bus_desc_t         stage1_desc, stage2_desc, stage3_desc, stage4_desc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      bus_valid    <= 1'b0;
    end else begin
      stage1_valid <= stream_active;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      bus_valid    <= stage4_valid;
    end

  always_ff @(posedge clk) begin
    stage1_overlay <= beat_index == 2'd3 ? 64'd0 : overlay[23 - 8*beat_index -: 8];
    stage1_mask    <= beat_index == 2'd3 ? 8'd0 : mask[23 - 8*beat_index -: 8];
    stage1_desc    <= desc;
    stage2_overlay <= stage1_overlay;
    stage2_mask    <= stage1_mask;
    stage2_desc    <= stage1_desc;
    stage3_overlay <= stage2_overlay;
    stage3_mask    <= stage2_mask;
    stage3_desc    <= stage2_desc;
    stage4_overlay <= stage3_overlay;
    stage4_mask    <= stage3_mask;
    stage4_desc    <= stage3_desc;
  end

  // OUTPUT
  // Ports that do not stream present zero beats.
  beat_t lower_next, upper_next, lower, upper, merged;

  always_comb begin
    lower_next = '0;
    upper_next = '0;
    for (int p = 0; p < PORTS / 2; p++) begin
      lower_next = lower_next | read_data[p];
      upper_next = upper_next | read_data[PORTS / 2 + p];
    end
  end

  always_ff @(posedge clk) begin
    lower <= lower_next;
    upper <= upper_next;
  end

  always_comb begin
    merged = lower | upper;
    for (int b = 0; b < 8; b++)
      if (stage4_mask[7-b]) merged.data[63 - 8*b -: 8] = stage4_overlay[63 - 8*b -: 8];
  end

  always_ff @(posedge clk) begin
    bus_beat <= merged;
    bus_desc <= stage4_desc;
  end

  // Lowest set bit as a prefix OR, which maps to LUTs. The form x & -x
  // becomes a carry chain whose column placement lengthens the routes.
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] flags);
    logic below;
    below = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      lowest[p] = flags[p] && !below;
      below     = below || flags[p];
    end
  endfunction

endmodule
