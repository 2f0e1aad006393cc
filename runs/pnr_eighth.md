# Eighth place and route: release 1.1 on the release 1.0 floorplan

## The host block placed again on the lock (R16)

The host block gained the board reset and VERSION[15:8] = 2. `make
replace-unit UNIT=u_host` at 9ef7400 (the ingress block still that of
release 1.0) placed it alone on the lock of 1019282, in 1,117 s:

```
lock shell: 60650 of 60650 bound
locked cells moved: 0
held cells moved back into their region: 0
cells left unplaced and bound here: 0
flops moved from DI to M, away from their LUT: 19
core_clk 134.92 MHz, lookup_clk 134.48, reg_clk 150.81,
receive clocks 201.41 to 236.80, hold 0 violations
```

The worst core_clk path is inside the host block, from the registered
decoded address to the clock enable of the staged descriptor (5 LUTs, 83 %
routing, +0.59 ns). Only `constraints/shell_lock/u_host.lock` changed. The
placement is `placement_replace_host_r11.png`.

Out of context the new host block meets the one-third margin on seeds 1 to 4
(`make ooc OOC_UNITS=host_block` at 9ef7400): core_clk 178.54, 170.50,
167.95 and 195.12 MHz against 166, reg_clk 166.86 to 177.18 MHz against
66.7.

## First ingress lock, at the first cut of the entropy-label skip

The first version of the skip (1d431f6, merged as 26bf668) compacted the
request in the cycle it already spent. `make replace-unit UNIT=u_ingress` on
it bound 34,858 of 34,858 other shell cells, moved none and met every clock
(core_clk 130.68 MHz, +0.35 ns, on the parser's new bottom-to-request-queue
path, 7 LUTs). `make full PNR_JOBS=8` from a clean checkout of 26bf668 then
met every clock in both variants on seeds 1 to 4 with no hold violation:

| core_clk (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct | 130.53 | 130.14 | 131.01 | 130.28 |
| hashed | 131.10 | 130.02 | 131.67 | 131.67 |

lookup_clk 128.77 to 155.79 MHz, reg_clk 155.18 to 161.81 MHz, receive
clocks 194.97 to 253.87 MHz. The worst core_clk path was in the parser
(`in_valid` to the buffer write pointer, 5 LUTs, +0.34 ns).

That version missed two targets of the change, so it was not kept:

- The parser unit grew by 12.8 % (14,038 against 12,446 LUT4 equivalents,
  `make units-hashed` at 26bf668), against less than a tenth.
- Out of context the ingress block missed 166 MHz on every seed (153.16 to
  161.37 MHz at 1d431f6), where release 1.0 had missed only seed 4.

The run was stopped once its place-and-route part and most of its
simulations had finished and the second version was ready. What finished
passed: crossings and hold on all eight runs, the full-length cases (14 of
14, rates 12 of 12, among them `full_line_rate_entropy` at 11.9048 Mpps in
and 11.9005 / 11.9007 Mpps out with 35.72 / 71.43 M SRAM reads/s, and
`full_lookup_overload`), line coverage 99.0 % of 2,183 lines, and the netlist
smoke test of the direct variant. The hashed netlist smoke test, the
four-state run and the unit testbenches did not run.

The second version (7000bc4, with comment-only edits at 2389080) scans the
stack as its beats arrive, so the decode beat judges only words 6 and 7, and
compacts after one merged request register, paid for in the latency count
(1,989 ns counted for seven labels hashed). It meets 166 MHz out of context
on seeds 1 to 4 (172.56, 176.12, 179.99, 167.87 MHz) and grows the unit by
9.1 % (13,574 LUT4 equivalents). Its steps are in the ingress notes and
`runs/ooc_entropy.md`.

## The ingress block placed again on the lock (R16)

`make replace-unit UNIT=u_ingress` at 300cfd5 (the RTL of 2389080) placed
the ingress block alone on the lock that holds the new host block, in
1,081 s:

```
lock shell: 34858 of 34858 bound
free unit u_ingress: 24 block RAMs on the sites of its old lock
locked cells moved: 0
held cells moved back into their region: 12
cells left unplaced and bound here: 1
flops moved from DI to M, away from their LUT: 1
core_clk 130.79 MHz, lookup_clk 143.45, reg_clk 155.30,
receive clocks 199.92 to 245.70, hold 0 violations
```

The worst core_clk path runs from the shared imposition commit word to the
block RAM data input of port 4 (2 LUTs, 88 % routing, +0.35 ns). Only
`constraints/shell_lock/u_ingress.lock` changed (2103d08). The regions and
floorplan settings are those of 1019282: `git diff 1019282 -- flow/pnr.sh
flow/floorplan.py flow/floorplan_check.py flow/lock_write.py
constraints/enping.lpf` prints nothing. The placement is
`placement_replace_ingress_r11.png`.

## Planted faults in the new parser lines

`flow/mutants.py draw --changed-since 4a319d6 --within
rtl/ingress/ingress_parser.sv rtl/ingress/ingress_compact.sv` drew from the
lines the skip added. The first two rows (8 and 9, drawn at 26bf668) left the
table when the second version rewrote their lines. Rows 10 and 11 were drawn
at 5a19938, and `python3 flow/mutants.py run --only 10 11` at 300cfd5 caught
both, with the unmodified copies passing:

```
unmodified-rtl: passes every check passed
unmodified-constraints: passes every check passed
fault  10 rtl  rtl/ingress/ingress_parser.sv:315 one-to-zero: caught 7 passed, 1 failed
fault  11 rtl  rtl/ingress/ingress_parser.sv:205 eq-to-ne: caught 26 passed, 1 failed
```

The run's own closing line reports a failure only because `--only` leaves
out the constraint row that the three-fault rule needs; the CI stage runs
every row.

## Both variants on the new lock: `make full` at 2103d08

`make full PNR_JOBS=8` ran from a clean checkout of 2103d08 with an empty
build folder, beside a CI run for its first 37 minutes. Every clock met its
target on all eight runs with no hold violation, every run bound 65,178 of
65,178 shell cells and moved none, and the crossing check, path report,
region report and `ecppack` passed on all eight.

| core_clk (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, release 1.0 (1019282) | 134.26 | 143.68 | 133.78 | 144.70 |
| direct, release 1.1 (2103d08) | 131.58 | 130.17 | 132.07 | 132.08 |
| hashed, release 1.0 (1019282) | 141.06 | 141.20 | 133.14 | 138.58 |
| hashed, release 1.1 (2103d08) | 130.77 | 130.72 | 130.19 | 128.06 |

lookup_clk 137.21 to 153.16 MHz, reg_clk 147.91 to 163.35 MHz, receive
clocks 195.01 to 247.16 MHz. The worst core_clk path of seven runs is the
shared imposition commit word to the block RAM of port 4's imposition table
(2 LUTs, 88 % routing, +0.19 ns on hashed seed 4); the shell placement has
that block RAM in the lookup rectangle. Direct seed 2 ends at the host block
(SRAM write ready, +0.32 ns). core_clk is 2 to 12 MHz lower than in release 1.0. The cause was not
analysed beyond the worst paths, which are long routes.

```
pnr_hashed_s4: failing endpoints 0, worst slack 0.191 ns
  0.191  2 LUTs  88 %  u_ingress.commit_word -> u_ingress.g_port[4].u_port.u_imposition.g_slice[0].ram/DIA12
```

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| hashed LUT4 eq, FF, EBR | 36,406, 29,817, 120 | 37,417, 29,989, 120 |
| direct LUT4 eq, FF, EBR | 35,487, 29,601, 120 | 36,498, 29,773, 120 |
| parser unit (LUT4 eq) | 12,446 | 13,574 (+9.1 %, at 7000bc4) |
| idle latency, seven labels, direct / hashed | 1846.4 / 1918.4 ns | 1857.2 / 1929.2 ns (CI cases at 300cfd5) |
| line rate, three labels, hashed in / out | 11.9048 / 11.9007 Mpps | 11.9048 / 11.9007 Mpps |
| line rate, three labels and a pair, hashed in / out | | 11.9048 / 11.9007 Mpps, 71.43 M reads/s |
| lookup overload forwarded, direct / hashed | | 11.7178 / 8.9289 Mpps |
| coverage | 99.0 % of 2,047 lines | 99.0 % of 2,198 lines |
| lookup rectangle LUT4 free, hashed | 948 of 4,320 | 958 of 4,320 |
| DQ output enable, largest | 5.74 ns | 5.55 ns |

The simulations of the same run: full-length cases 14 of 14 pass in both
variants and 12 of 12 rate runs meet their targets; coverage 99.0 % of 2,198
procedural lines, whose uncovered parser lines are the request-queue-full
and buffer-full drops that only full-length cases reach; the netlist smoke
test and the four-state run pass in both variants; the unit testbenches
pass 21 of 21 steps on seeds 1 to 3. `make full` exited 0 after 3,603 s.

Not run here: `make model` (last at 793570a), `make ooc` for the units that
release 1.1 does not change (at 61b9fee, `runs/ooc_seeds.md`), and the
unlocked runs.
