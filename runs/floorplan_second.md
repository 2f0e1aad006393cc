# Floorplan, second pass

The first floorplan (record "Floorplan and shell lock") gave each port group a
band of 43 columns on its side and placed the shared halves of the ingress and
egress blocks in two rectangles above and below the lookup engine. Its
placement estimate for core_clk was 63 MHz, against 76 to 89 MHz with no
regions, and the router had 153,335 of 186,571 arcs left after 12 minutes. So
neither a locked variant nor the shell was ever routed on it.

Every path between a port's slice and the shared logic crossed half the die
on that plan. We tried two plans that keep the lookup rectangle and give the
rest of the shell more room, on the hashed netlist of a12073b, seed 1,
`--placer static`, with the regions applied as in `make shell` (logic cells
held, no lock). Both were run side by side with a third, not kept.

| Run | Regions | Legalised | Estimate core_clk | Routing | Routed core_clk |
|---|---|---|---|---|---|
| e1 | lookup rectangle, the rest of the shell outside it | yes | 73.7 MHz | 1,223 s | 103.78 MHz, -1.64 ns |
| e2 | lookup rectangle, each MAC at its pins, port slices on their half, SRAM top, host bottom, shared outside the rectangle | yes | 78.4 MHz | 1,181 s | 99.13 MHz, -2.09 ns |
| e2b | e2 with flip-flops held too | still in "Strict legalising 43360 cells" after 20 min, stopped | | | |

Every other clock met its target in both runs (receive clocks 182 to
219 MHz, lookup_clk 133 to 139 MHz), and both had 0 hold violations
(`python3 flow/hold_check.py`).

```
e2, core_clk: 10.09 ns (2.02 ns logic, 8.07 ns routing)
  from u_lookup.read_fifo.rd_gray_TRELLIS_FF_Q
  via  u_sram.rd_valid_LUT4_B, u_sram.wr_ready_LUT4_Z, u_host.rw_wr_ready_LUT4_C, ...
  to   u_host.sram_addr_TRELLIS_FF_Q_6.CE
e1, core_clk: 9.64 ns (1.11 ns logic, 8.53 ns routing)
  from u_egress.admit_valid_TRELLIS_FF_Q
  via  u_egress.stat_rd_ack_LUT4_C, u_egress.u_stats.select_index_LUT4_Z_1
  to   u_egress.u_stats.g_bank[1].tallies.0.1.ADB10
```

The e2 path is the one that limited six of eight unlocked runs
(`runs/pnr_third.md`), from the lookup engine's SRAM read request through the
SRAM arbiter into the host block's write state, now across three regions.
We kept plan e2, because it holds what the architecture asks of the floorplan
(each MAC at its pins, the SRAM controller under the top banks, the lookup
engine in one central rectangle) and routes as fast as e1, and made it the
committed floorplan (`flow/floorplan.py`). Its regions are tabled in the
specification, section "Floorplan and flow".

Not done here: no lock was written from these runs, and no other seed was run.
The 44 held cells that the placer left just outside their regions in e2 were
moved back by the region check.
