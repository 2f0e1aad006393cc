# Place and route, twelfth pass: the context count after a reset

A RESET# with lookups in flight could leave LOOKUP_STATUS with a context count
from before it, 0x200 to 0x500 where the register map gives 0. The lookup_clk
half of the count's toggle handshake had no reset, while the core half came
out of reset with its acknowledge at 0. A count that the lookup half had sent
before the reset and core_clk had not yet taken was then taken as new, and
the host block's peak, just cleared by the board reset, took it too. Traced
once: the count was 2 before RESET#, 2 again from 24 ns after the board reset
was released, and the peak stayed at 2 until the next read. A core_clk reset
alone did the same, and a lookup_clk reset alone showed the old count for up
to 60 ns after its release.

The handshake now has no reset on either side, so it runs on through every
reset and the core half never samples the held count while it changes. The
core half's count and a two-bit drop counter sit on a reset synchronizer of
their own (`u_status_reset`), asserted by core_rst_n or lookup_rst_n. From
the assertion the count reads 0, and the first two counts taken after the
release are dropped. The third was loaded at least six lookup_clk edges
after the release, when the engine has freed every context (design review
R94). A first form of the mend (19ff306) dropped the counts after a core_clk
reset only; the lookup unit testbench's sweep showed the lookup_clk reset
alone still showing the old count, and the count's own reset synchronizer
(8168d4a) closed it.

In the RTL only the lookup engine changes (e5e89c9 against da8eed8). It is not part of
the locked shell and is placed in its rectangle in every run, so no shell unit
was placed again and the lock, floorplan and region files are those of
dba428b. `flow/shell_names.py --netlist` shows the netlists of `mac_port`,
`ingress_block`, `egress_block`, `sram_ctrl` and `host_block` from this run
the same cell by cell as those of `make full` at da8eed8.

## Out of context

`make ooc OOC_UNITS="lookup_top:direct lookup_top:hashed" OOC_JOBS=8` on a
fresh clone of e5e89c9 met the one-third margin on every seed:

| lookup_top (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct core_clk (166) | 196.58 | 188.04 | 189.50 | 167.50 |
| direct lookup_clk (125) | 147.69 | 148.57 | 151.26 | 158.30 |
| hashed core_clk (166) | 199.92 | 182.52 | 183.18 | 188.96 |
| hashed lookup_clk (125) | 146.71 | 150.65 | 150.94 | 143.93 |

Direct seed 4 keeps 0.05 ns on core_clk. Alone, the engine's LUT4
equivalents are 2,339 (direct) and 3,275 (hashed).

## Both variants on the lock: `make full` at e5e89c9

`make full PNR_JOBS=8` ran from a clean checkout of e5e89c9 with an empty
build folder and exited 0 after 2,481 s, with a CI run and `make model`
beside it for part of its length. Every clock met its target on all eight
runs with no hold violation, every run bound 65,718 of 65,718 shell cells and
moved none, and the clock skew check, crossing check, path report, region
report and `ecppack` passed on all eight.

| core_clk (MHz, target 125) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, da8eed8 | 130.19 | 130.57 | 130.79 | 129.57 |
| direct, e5e89c9 | 130.17 | 130.21 | 131.18 | 132.98 |
| hashed, da8eed8 | 133.08 | 130.21 | 130.79 | 132.07 |
| hashed, e5e89c9 | 129.57 | 128.67 | 132.08 | 130.19 |

| Clock (target MHz) | da8eed8, eight runs | e5e89c9, eight runs |
|---|---|---|
| lookup_clk (93.75) | 135.83 to 155.69 | 135.69 to 152.77 |
| reg_clk (50) | 160.08 to 168.12 | 158.15 to 172.65 |
| rgmii_rxc, every port (125) | 187.97 to 246.37 | 188.54 to 245.34 |
| hold violations, nextpnr | 0 | 0 |

The worst core_clk path of all eight runs is the ingress block's shared
imposition commit word into port 4's imposition block RAM, as before:

```
pnr_hashed_s2: failing endpoints 0, worst slack 0.228 ns
  critical path 7.772 ns to u_ingress.g_port[4].u_port.u_imposition.g_slice[0].ram/DIA12
```

## Clock skew and crossings

`flow/clock_skew.py --interfaces` passed on all eight runs: every margin by
pair positive, and the listed misses for any pairing on core_clk
(-0.121 ns), lookup_clk (-0.025 ns) and the receive clocks (-0.001 ns, and
-0.002 ns for rgmii_rxc[5] in three runs), each with the assumed 0.30 ns* of
global-wire skew. The interface figures of the check (SRAM capture
c_out - c_in, transmit spread per port) are the same as at da8eed8 in every
run. The crossing check passed on all eight runs. The new reset synchronizer
adds one group, lookup_rst_n into `u_lookup.u_status_reset` (lookup_clk to
core_clk, three registers, 2.03 ns against 8 ns in hashed seed 1). The lists
of seed 1 are `crossings_locked_direct_s1.tsv` and
`crossings_locked_hashed_s1.tsv`.

## Sizes, rates and the lookup rectangle

| Figure | da8eed8 | e5e89c9 |
|---|---|---|
| hashed LUT4 eq, FF, EBR | 37,652, 30,189, 120 | 37,702, 30,194, 120 |
| direct LUT4 eq, FF, EBR | 36,751, 29,973, 120 | 36,766, 29,978, 120 |
| idle latency, seven labels, direct / hashed (measured, CI) | 1857.2 / 1929.2 ns | 1857.2 / 1929.2 ns |
| line rate, three labels, hashed in / out | 11.9048 / 11.9007 Mpps | 11.9048 / 11.9007 Mpps |
| line rate, three labels and a pair, hashed | 11.9048 / 11.9007 Mpps, 71.43 M reads/s | 11.9048 / 11.9007 Mpps, 71.43 M reads/s |
| imposed side, direct / hashed out | 10.4137 / 10.4141 Mpps | 10.4137 / 10.4141 Mpps |
| lookup overload forwarded, direct / hashed | 11.7178 / 8.9289 Mpps | 11.7178 / 8.9289 Mpps |
| long-frame bus use | 98.93 % | 98.93 % |
| coverage | 99.1 % of 2,333 lines | 99.1 % of 2,346 lines |
| lookup rectangle LUT4 free, hashed | 1,045 to 1,063 of 4,320 | 965 to 1,005 of 4,320 |
| lookup rectangle LUT4 free, direct | 1,856 to 1,866 of 4,320 | 1,831 to 1,853 of 4,320 |
| lookup rectangle EBR free, hashed | 1 to 2 of 11 | 1 to 2 of 11 |

The five flip-flops added are the drop counter and the three stages of the
new reset synchronizer. The lookup netlist has 15 (direct) and 50 (hashed)
more LUT4s than at da8eed8. The change itself needs a few, and the rest come
from ABC mapping the unchanged logic differently. The hashed rectangle keeps
22.3 % of its LUT4 sites free at the least, against the 30 % it was sized
with.

## Pins

The shell cells did not move, but the router laid every route anew, so the
pin figures of the interface document were read again from these eight runs
(`flow/crossings.py --io`, each run's `clock_skew.txt`). The RGMII and SRAM
data and clock figures are unchanged: every RGMII and DQ input reaches its
IDDRX1F over the dedicated 0.05 ns wire and every output leaves its ODDRX1F
over the 0.10 ns wire.

| Route (ns) | e5e89c9, eight runs | Budget line it moves |
|---|---|---|
| SCK, CS#, MOSI pad to synchronizer | 2.76-2.91, 2.67-3.04, 2.70-2.84 | MOSI setup 30.0 -> 29.9 ns; MISO release 70.2 -> 70.4 ns of 80; CS# from 0.13 ns after SCK to 0.24 ns before it, within the 21 ns lead |
| MISO register and enable to the buffer | 3.26-3.34, 3.28-3.83 | none (MISO margin 20.1 ns) |
| MDC, MDIO data, MDIO enable to the pad | 7.00-8.49, 7.05-8.98, 7.51-10.09 | MDIO against MDC 2.9 -> 3.3 ns, setup and hold 216.7 ns |
| MDIO pad to synchronizer | 5.73-6.42 | MDIO read margin 61.7 -> 61.4 ns |
| SRAM DQ enable to the buffer | 2.58-5.44 | t_oe 7.43 to 7.98 ns against 7.5, above it in seven of eight runs |

The SRAM turnaround, exceeded in all eight runs at da8eed8 (7.56 to
7.73 ns), is exceeded in seven here, by up to 0.48 ns in hashed seed 3; it
stays open (design review R86).

## Simulations of the same run

- Full-length cases: 14 of 14 runs pass, and 12 of 12 rate runs meet their
  targets (`tb/top/check_rates.py`).
- Coverage: 99.1 % of 2,346 procedural lines; `lookup_top` 135 of 135. The
  21 lines without a hit are the ones listed at da8eed8.
- Netlist smoke test and four-state run pass in both variants.
- Unit testbenches: 28 of 28 steps on seeds 1 to 3, with
  `egress_tx_drain_rate` judged as a listed miss, among them the lookup
  unit testbench's context count reset sweep.

## Model and CI

`make model` on a fresh clone of e5e89c9 passed all six runs in 462 s with
the state counts of 29984b3; the models leave out the context count. Two CI
runs beside heavy jobs failed the unit-test stage on a time-out of the host
unit testbench (`runs/ci.md`); its limit was raised from 600 s to 1800 s at
710c106.

## Not run here

The out-of-context runs of the units that did not change, and the unlocked
runs.
