# Seventh place and route: the egress block with margin on every seed

At the end of the sixth run the egress block met its one-third margin out of
context on seeds 1 and 4 only. Its remaining long paths were shortened
without adding a cycle, the block was placed again alone on the lock, and
`make full` was run in one pass on the result (RTL 4a319d6, lock 1019282).

## Out of context

`flow/ooc/run.sh egress_block hashed <seed>` with the heap placer, MHz against
166, no hold violation in any run:

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 41f36cf (sixth run) | 176.80 | 165.02 | 162.89 | 179.69 | not run | not run |
| forward match and registered beat only (not committed) | 162.00 | 166.22 | 168.10 | 162.07 | 162.36 | 164.83 |
| fa50e2b | 175.99 | 175.10 | 170.44 | 177.46 | 173.04 | 175.87 |
| 4a319d6 | 185.43 | 178.89 | 182.32 | 180.96 | 175.53 | 185.32 |

The changes, each checked in simulation against the logic it replaces:

- fa50e2b: the event counter forward match is registered with the operation;
  the output beat is an AND-OR of a one-hot byte shift and a one-hot beat
  number, built a cycle ahead of the send step; the write flag keeps its word
  count test in a register; the statistics held value takes a one-hot select
  whose index compares are made two cycles early.
- 4a319d6: the egress port of the bus frame is decoded one-hot at the bus
  input register, so the admission decision no longer selects the room bit
  through an eight-way select, and the pulse sources' nonzero tests are
  registers.

The second row shows that registering the beat alone did not help: the
build was still six LUTs deep, now into the new register.

`make ooc` at fa50e2b passed all seven runs on seed 1, with the same figures
as before for the units that did not change (mac_port 220.31 MHz core_clk,
lookup_top 196.54 / 145.01 MHz direct and 190.15 / 145.12 MHz hashed,
ingress_block 166.47 MHz, sram_ctrl 226.40 MHz, host_block 181.72 MHz).

## The egress block placed again on the lock (R16)

`make replace-unit UNIT=u_egress` at fa50e2b bound 45,364 of 45,364 other
shell cells and met every clock, but core_clk had only 0.24 ns left
(128.85 MHz) on the admission decision:

```
u_egress.bus_desc_r (egress port) -> room select, 5 LUTs -> u_egress.admit_valid
7.76 ns, 81 % routing, cells spread from column 40 to column 80
```

That lock was not kept; it led to the change of 4a319d6. The same run at
4a319d6:

```
shell: 45364 of 45364 bound
free unit u_egress: 88 block RAMs on the sites of its old lock
locked cells moved: 0
held cells moved back into their region: 3
cells left unplaced and bound here: 1   (u_egress.bus_desc_r bit, beside its driver)
flops moved from DI to M, away from their LUT: 12
core_clk 139.49 MHz (+0.83 ns), lookup_clk 136.30, reg_clk 152.04,
receive clocks 195.66 to 235.13, hold 0 violations
```

Its worst core_clk path is in the host block, and the egress block's
worst path has 1.17 ns of slack. Only `constraints/shell_lock/u_egress.lock`
changed (1019282). The new lock has 18,627 entries against 17,316; 8,332
names are in both, and 253 of those kept their site.

## Both variants on the lock: `make full` at 1019282

`make full PNR_JOBS=8` ran every part in one pass in 56 min 43 s and exited
0 (the CI run of `runs/ci.md` ran beside it). Every run bound 63,991 of
63,991 shell cells, moved no locked cell and left no cell unplaced. The
region check moved 15 flops (direct) and 12 flops (hashed) to their M input.

| Clock (target MHz) | direct s1 | direct s2 | direct s3 | direct s4 | hashed s1 | hashed s2 | hashed s3 | hashed s4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (125) | 134.26 +0.55 | 143.68 +1.04 | 133.78 +0.53 | 144.70 +1.09 | 141.06 +0.91 | 141.20 +0.92 | 133.14 +0.49 | 138.58 +0.78 |
| lookup_clk (93.75) | 138.18 +3.43 | 142.76 +3.66 | 148.41 +3.93 | 145.86 +3.81 | 130.96 +3.03 | 140.55 +3.55 | 140.17 +3.53 | 134.88 +3.25 |
| reg_clk (50) | 152.14 +13.43 | 152.49 +13.44 | 150.17 +13.34 | 145.62 +13.13 | 152.18 +13.43 | 150.94 +13.37 | 154.51 +13.53 | 148.52 +13.27 |
| rgmii_rxc, worst of 8 (125) | 198.18 +2.95 | 201.41 +3.03 | 194.97 +2.87 | 195.01 +2.87 | 200.32 +3.01 | 197.94 +2.95 | 200.60 +3.02 | 195.01 +2.87 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| routing time | 1,041 s | 998 s | 1,027 s | 1,095 s | 1,371 s | 1,282 s | 1,162 s | 1,261 s |

Each receive clock per run is in `build/full_timing.txt` (194.97 to
247.95 MHz). The committed seed is 1, and every seed meets.

- Hold: `flow/hold_check.py` passed every run with 0 violations.
- Crossings: `flow/crossings.py` passed every run (5,243 register pairs
  direct, 5,363 hashed); the lists of seed 1 are
  `crossings_locked_direct_s1.tsv` and `crossings_locked_hashed_s1.tsv`.
- Path report: `flow/path_report.py` agreed with nextpnr's worst core_clk path
  in every run and found no failing endpoint. The worst paths (6.91 to
  7.51 ns) end in the host block in seven runs (`chosen_mac_high` from the
  decoded address, five LUTs, about 83 % routing) and in the ingress drop
  statistics load in one (direct seed 4). The admission room register that
  led the sixth run is no longer among them; the egress block's worst
  endpoints have 1.35 ns or more.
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
- Line coverage (`make coverage`): 99.0 % of 2,047 procedural lines, both
  variants merged.
- Netlist smoke test (`make netlist-smoke`): `smoke_short` passes on both
  synthesized netlists.
- Four-state run (`make fourstate`): passes in both variants.
- Synthesis: hashed 36,406 LUT4 equivalents, 29,817 flip-flops, 120 EBR;
  direct 35,487, 29,601, 120. `make shell-names` passes at 1019282.
- Pins (`flow/crossings.py --io` on all eight runs): SRAM DQ input route
  0.05 ns in every run, DQ output-enable routes 2.76 to 5.74 ns against the
  7.5 ns bound (largest direct seed 1), MISO enable 2.68 to 3.12 ns, MDIO
  enable 7.35 to 9.99 ns.

Not run here: the unit testbenches other than the egress one, `make model`,
and the out-of-context runs of the other units at 4a319d6 (their sources
are those of fa50e2b).
