// Request compaction: entropy-label pairs leave the label window before the lookup.
module ingress_compact
  import mpls_pkg::*;
  import ingress_pkg::*;
(
  input  logic [LABEL_WINDOW-1:0][19:0] entries,
  input  slot_source_t                  source,
  output logic [LABEL_WINDOW-1:0][19:0] labels
);

  // One AND-OR per slot, as every source is one-hot. Slots 5 and 6 can hold a
  // real label only without pairs, and keep their own entries.
  always_comb begin
    labels = '0;
    for (int p = 0; p < 4; p++) if (source.slot0[p]) labels[0] = labels[0] | entries[2*p];
    for (int p = 0; p < 3; p++) if (source.slot1[p]) labels[1] = labels[1] | entries[1 + 2*p];
    for (int p = 0; p < 3; p++) if (source.slot2[p]) labels[2] = labels[2] | entries[2 + 2*p];
    for (int p = 0; p < 2; p++) if (source.slot3[p]) labels[3] = labels[3] | entries[3 + 2*p];
    for (int p = 0; p < 2; p++) if (source.slot4[p]) labels[4] = labels[4] | entries[4 + 2*p];
    labels[5] = entries[5];
    labels[6] = entries[6];
  end

endmodule
