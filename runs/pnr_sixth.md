# Sixth place and route: the egress block at its margin, placed again on the lock

The egress block missed its one-third margin out of context (record "Fifth
place and route"). Its fixes change the shell, so the block was placed again
alone on the lock (design review R16, second time) and `make full` was run in
one pass on the resulting commit.

## Out of context

`flow/ooc/run.sh egress_block hashed <seed>` with the heap placer (the static
placer leaves this unit's block RAMs overlapping when it is placed alone, on
every seed tried since the EBR output registers and on two of three before):

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| c5c458b, static placer | no convergence | no convergence | 146.97 | not run |
| address copies without enable, registered tunnel read start (static) | 162.34 | no convergence | 159.36 | no convergence |
| port memories in `ebr_ram` (heap) | 171.56 | 164.39 | 154.54 | 174.16 |
| eight 512-counter statistics banks in `ebr_ram` (heap, not kept) | 157.68 | 156.89 | 158.58 | 161.42 |
| f893e93: four 1024-counter banks in `ebr_ram` (heap) | 171.12 | 167.70 | 174.16 | 179.40 |
| 41f36cf: drain fence counts right-sized (heap) | 176.80 | 165.02 | 162.89 | 179.69 |

Figures are MHz against 166; no run had a hold violation. The rows are in
the order they were run, except that the third row was run after the fourth,
on the source the fourth row's trial was taken back to. A first heap run of
the third row's design, whose bank address copies had other register names,
gave 169.81 MHz on seed 1 with nextpnr called directly.

At 41f36cf, which is the final RTL, seeds 2 and 3 miss by 0.04 and 0.16 ns:

```
seed 2: 6.06 ns  g_port[7].u_events.op_code -> stream select -> counter RAM read
                 -> low_sum carry -> stored_carry (3 LUTs, carry, 4.15 ns routing)
seed 3: 6.14 ns  g_port[4].u_port reader state -> beat_data (6 LUTs) -> tx_beat
                 (4.66 ns routing)
```

Both paths were already near the limit before (the event counter update on
seed 2 at 164.39 MHz in the third row, the output beat build on seeds 1 and 4 of
f893e93 at 5.84 and 5.57 ns). The fence change itself touches neither; it
moves the placement.

`make ooc` at 32e2fc7 (seed 1; the sources of every unit but the egress block
are the same at the final commit): mac_port 220.31 MHz core_clk, lookup_top
196.54 / 145.01 MHz (direct) and 190.15 / 145.12 MHz (hashed) core_clk /
lookup_clk, ingress_block 166.47 MHz, egress_block 171.12 MHz, sram_ctrl
226.40 MHz, host_block 181.72 MHz core_clk and 168.18 MHz reg_clk.

## The egress block placed again on the lock (R16)

The egress changes renamed most of the block's cells (8,294 of 17,316 names
survive), so `make replace-unit UNIT=u_egress` placed it again once, on the
hashed netlist of 41f36cf, with every other shell cell bound:

```
g_port[0..7].u_mac: 1471 of 1471 bound (each)
top: 408 of 408 bound
u_host: 3341 of 3341 bound
u_ingress: 29160 of 29160 bound
u_sram: 687 of 687 bound
shell: 45364 of 45364 bound
free unit u_egress: 88 block RAMs on the sites of its old lock
locked cells moved: 0
cells left unplaced and bound here: 1   (u_egress.bus_desc_r bit 24, tied to zero)
flops moved from DI to M, away from their LUT: 11
```

It routed with every clock met and no hold violation: core_clk 138.95 MHz
(+0.80 ns), lookup_clk 136.91, reg_clk 148.65, receive clocks 201.37 to
245.70 MHz. Only `constraints/shell_lock/u_egress.lock` changed (a7a3854);
122 of the 8,294 surviving names kept their site.

Three attempts stopped before that, each on a flow fault that is now fixed:

- With the egress block free, the static placer held its block RAM overlap at
  16.7 to 25 % for more than 1,000 iterations (a converging run needs about
  500). `flow/floorplan.py` now gives the block RAMs of the unit placed again
  the sites of its old lock, matched by memory name.
- The placer left a flop of the drain fence unplaced. It never left zero (its
  input was the packer's constant zero driver, which is locked), and no site
  was legal for it, with its input on DI or on M. The fence counts are now only
  as wide as their largest value, which removes the five such flops.
- The region check now binds unplaced logic before flops, tries the site
  beside a flop's driver first, and describes in the log a cell it cannot
  bind.

## Both variants on the lock: `make full` at a7a3854

`make full PNR_JOBS=8` at a7a3854 ran every part in one pass and exited 0:
both variants on seeds 1 to 4 side by side, the hold, crossing and path
checks and `ecppack` on each run, and the full-length cases, coverage, the
netlist smoke test and the four-state run beside them (the CI run of
`runs/ci.md` ran on the same machine at the same time).

Every run bound 62,680 of 62,680 shell cells, moved no locked cell and left
no cell unplaced. The region check moved 5 flops (direct) and 11 flops
(hashed) to their M input.

| Clock (target MHz) | direct s1 | direct s2 | direct s3 | direct s4 | hashed s1 | hashed s2 | hashed s3 | hashed s4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (125) | 140.57 +0.89 | 138.60 +0.78 | 142.05 +0.96 | 138.91 +0.80 | 141.34 +0.93 | 139.41 +0.83 | 140.00 +0.86 | 140.83 +0.90 |
| lookup_clk (93.75) | 141.00 +3.57 | 149.70 +3.99 | 140.35 +3.54 | 146.33 +3.83 | 141.14 +3.58 | 127.26 +2.81 | 125.99 +2.73 | 135.96 +3.31 |
| reg_clk (50) | 152.11 +13.43 | 145.26 +13.12 | 155.01 +13.55 | 148.85 +13.28 | 148.61 +13.27 | 155.35 +13.56 | 145.45 +13.12 | 155.35 +13.56 |
| rgmii_rxc, worst of 8 (125) | 195.01 +2.87 | 195.01 +2.87 | 200.52 +3.01 | 200.28 +3.01 | 195.66 +2.89 | 200.52 +3.01 | 195.66 +2.89 | 200.32 +3.01 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| routing time | 1,023 s | 938 s | 943 s | 955 s | 1,176 s | 1,140 s | 1,069 s | 1,178 s |

Each receive clock per run is in `build/full_timing.txt` (195.01 to
247.16 MHz). The committed seed is 1, and every seed meets.

- Hold: `flow/hold_check.py` passed every run with 0 violations.
- Crossings: `flow/crossings.py` passed every run; the lists of seed 1 are
  `crossings_locked_direct_s1.tsv` and `crossings_locked_hashed_s1.tsv`.
- Path report: `flow/path_report.py` agreed with nextpnr's worst core_clk path
  in every run and found no failing endpoint. The worst paths (7.04 to
  7.22 ns) now end either in the egress admission room register, from the
  ingress bus descriptor (`u_egress.room_r`, five runs), or in the host block
  (`desc_wr_data` enable from the decoded address, `chosen_mac_high`, three
  runs).
- Bitstreams: `ecppack --compress` packed all eight.
- Placement pictures of seed 1: `placement_hashed_locked.png`,
  `placement_direct_locked.png`, and the egress replacement
  `placement_replace_egress.png`.

Beside the runs:

- Full-length cases (`make tb-full`): 5 of 5 pass in each variant, and 8 of 8
  case runs meet their rates: 11.90 Mpps in and out with three labels and no
  loss, 10.42 Mpps with imposition at line rate on the labeled side, 71.43 M
  SRAM reads/s in the hashed variant, the long-frame bus worst case at 98.93 %
  bus use, `full_max_length` and `full_rx_clock_ppm`.
- Line coverage (`make coverage`): 99.0 % of 2,015 procedural lines, both
  variants merged.
- Netlist smoke test (`make netlist-smoke`): `smoke_short` passes on both
  synthesized netlists, whose egress block now holds the output-register
  block RAMs.
- Four-state run (`make fourstate`): passes in both variants.
- Pins (`flow/crossings.py --io` on all eight runs): SRAM DQ input route
  0.05 ns in every run, DQ output-enable routes 2.74 to 5.41 ns against the
  7.5 ns bound (largest direct seed 3), MISO enable 2.68 to 3.20 ns, MDIO
  enable 7.55 to 10.46 ns. These are in the interface document's budgets.
