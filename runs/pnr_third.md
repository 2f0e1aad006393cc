# Third place and route: per-unit netlists, unlocked and locked

This round ran on the RTL after the ingress, egress, lookup and host fixes of
design review R26 to R42, synthesized one unit at a time (`make synth`). Two
kinds of run were made:

- unlocked: every cell placed freely, no regions and no lock
  (`make free-all SEEDS="1 2 3 4"`, which calls `flow/pnr_free.sh`), both
  variants on seeds 1 to 4, all eight side by side;
- locked: the shell placed once with regions (`make shell`), the host block
  placed again after a fix (`make replace-unit UNIT=u_host`), and both
  variants placed on that lock (`make pnr-direct SEED=1`,
  `make pnr-hashed SEED=1`).

nextpnr-ecp5 0.11.1, static placer, `--ignore-rel-clk`, on the shared
15-core machine at load averages of 8 to 20.

## First unlocked runs: the lookup ready

The first unlocked pair (seed 1, RTL of 6244901 with the host variant port)
reached core_clk 90.4 MHz (hashed) and 98.8 MHz (direct), well below the
119.8 MHz of the second run. Both failed on one path, from the lookup crossing
state through `lk_ready` into the request mux of the ingress block:

```
  clk-to-q  0.40   0.40 u_lookup.decision_fifo.rd_up_TRELLIS_FF_Q
  ...        (four LUTs inside u_lookup)
  logic     0.18   5.18 u_lookup.lk_ready_LUT4_Z
  routing   1.10   6.28 u_ingress.g_port[0].u_port.req_taken_LUT4_Z
  routing   2.87   9.32 u_ingress.offer_merged_..._TRELLIS_FF_Q_1_CE_LUT4_Z
  routing   1.55  11.06 u_ingress.offer_merged_..._TRELLIS_FF_Q_3   (setup)
```

With one netlist per unit, synthesis can no longer merge the ready logic of
the lookup engine with the request mux of the ingress block, so the
combinational ready became one long path across two units. `lk_ready` is now
an AND of registers, with the engine state a cycle late (9b572a0). The
lookup unit testbench, both reset sweeps and the top-level reset and
latency cases passed on it, and the idle latency did not change (1838.4 ns
direct, 1910.4 ns hashed).

## Unlocked runs on four seeds

RTL of 9b572a0 (e99eb33 differs only in a comment). Achieved MHz and slack in
ns, from `python3 flow/timing_summary.py build/unlocked_*_s*`:

| Clock (target MHz) | direct s1 | direct s2 | direct s3 | direct s4 | hashed s1 | hashed s2 | hashed s3 | hashed s4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (125) | 114.59 -0.73 | 107.98 -1.26 | 120.51 -0.30 | 107.39 -1.31 | 119.09 -0.40 | 108.53 -1.21 | 120.08 -0.33 | 114.21 -0.76 |
| lookup_clk (93.75) | 127.03 +2.79 | 139.16 +3.48 | 147.19 +3.87 | 141.88 +3.62 | 135.54 +3.29 | 125.77 +2.71 | 125.60 +2.70 | 125.25 +2.68 |
| reg_clk (50) | 165.62 +13.96 | 170.65 +14.14 | 176.90 +14.35 | 165.73 +13.97 | 166.50 +13.99 | 172.59 +14.21 | 165.54 +13.96 | 162.47 +13.84 |
| rgmii_rxc[0..7] (125), worst | 179.69 +2.43 | 178.25 +2.39 | 183.96 +2.56 | 175.90 +2.32 | 178.35 +2.39 | 180.25 +2.45 | 175.90 +2.32 | 184.64 +2.58 |
| hold | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Every clock but core_clk passes on every seed, the receive clocks with more
than 2.3 ns to spare now that the MAC output is a skid buffer. core_clk misses
on every seed, by 0.30 ns at best. The worst path of six runs ends in the
host block's SRAM write port, from the lookup engine's SRAM read request
through the SRAM controller's arbitration, 8 to 10 LUTs with three quarters
of the delay in routing:

| Run | Delay | Routing | LUTs | From | To |
|---|---|---|---|---|---|
| direct s1 | 8.73 ns | 6.61 ns | 8 | u_lookup.read_fifo.rd_gray | u_host.sram_phase |
| direct s2 | 9.26 ns | 7.88 ns | 4 | u_lookup.dec | u_ingress.g_port[1].u_port.u_decisions.memory |
| direct s3 | 8.30 ns | 7.00 ns | 5 | u_lookup.desc_expect | u_ingress.offer_merged (request mux) |
| direct s4 | 9.31 ns | 7.01 ns | 9 | u_lookup.sram_rd_valid | u_host.sram_phase |
| hashed s1 | 8.40 ns | 6.20 ns | 10 | u_lookup.read_fifo.rd_gray | u_host.sram_addr |
| hashed s2 | 9.21 ns | 7.02 ns | 10 | u_lookup.read_fifo.rd_gray | u_host.sram_addr |
| hashed s3 | 8.33 ns | 6.03 ns | 9 | u_lookup.read_fifo.rd_gray | u_host.sram_phase |
| hashed s4 | 8.76 ns | 6.45 ns | 9 | u_lookup.sram_rd_valid | u_host.sram_phase |

The next fixes follow from the table: register the SRAM controller's write
ready towards the host block, so that a lookup read request no longer decides
the host's write state in the same cycle, and give `lk_ready` a register of
its own (computed from next-state terms) so that only the ingress fan-out
remains on that path. Neither has been made.

The hold check (`python3 flow/hold_check.py build/unlocked_*_s*`) passed all
eight runs with 0 violations after routing, within the limits described in
`runs/hold_probe.md`. The crossing check (`python3 flow/crossings.py --io
--list ...`) passed on seed 3 of both variants, and the crossing lists are
`runs/crossings_unlocked_direct_s3.tsv` and
`runs/crossings_unlocked_hashed_s3.tsv` (5,389 register pairs in the hashed
run). The longest held-data crossing is 5.65 ns against its 21.33 ns bound and
the longest synchronizer input 2.44 ns against 8 ns. The new receive-FIFO-full
count crosses from each rx_clk through `sync_bits` and is listed. On the other
six runs the check stopped on seed 1 of the direct variant, where the SDF's
route to one reset synchronizer (0.148 ns) disagreed with the report
(0.130 ns), so those six are not checked. The bitstreams were not packed from
these runs.

Placement pictures of seed 3: `placement_direct_third.png` and
`placement_hashed_third.png`.

## Locked shell and a shell fix

`make shell` placed the hashed variant with regions and wrote the lock after
the placement check (RTL of e99eb33): 64,413 shell cells in 13 files, one
held cell moved back into its region, no locked cell moved. Its routing was
stopped, because a regioned placement routes far more slowly than a free one
(`runs/floorplan_lock.md`).

The PHY_CONTROL reset fix (R43) was then made in the host block. Every other
shell unit kept its netlist, and `make replace-unit UNIT=u_host` bound every
other shell cell from the lock and placed the host block again inside its
region:

```
u_egress: 19422 of 19422 bound
u_ingress: 28862 of 28862 bound
u_sram: 682 of 682 bound
shell: 61098 of 61098 bound
free unit u_host: placed in its regions, not locked
locked cells moved: 0
```

The host block kept its 3,315 cell names (the fix changes one flip-flop's
reset value), and 27 of them kept their sites. With the new `u_host.lock`
both variants bound the whole shell and placed only the lookup engine inside
its rectangle, with no locked cell moved:

| Run | Bound | Pair halves held | Placement estimate core_clk | lookup_clk |
|---|---|---|---|---|
| direct, seed 1 | 64,413 of 64,413 | 16 | 63.2 MHz | 109.8 MHz |
| hashed, seed 1 | 64,413 of 64,413 | 36 | 63.2 MHz | 115.4 MHz |

Their routing was stopped by hand too, so the locked design has no routed
timing, no hold or crossing result and no bitstream, and design review R16 is
shown for placement only. The placement estimate of core_clk on the regioned
shell (63 MHz) is far below that of the unlocked runs above at the same point
(76 to 89 MHz), so the regions as drawn cost timing as well as routing time.

## Not run

- No routed result on the locked shell, and no bitstream from any run of this
  round.
- The crossing check of the six runs other than seed 3, as above.
- The full-length testbench cases and the netlist smoke test were not rerun
  on this RTL.
