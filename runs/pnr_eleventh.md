# Place and route, eleventh pass: host read effects

`make full PNR_JOBS=8` ran from a clean checkout of da8eed8 with an empty
build folder and exited 0 after 1,901 s, with the CI run of `runs/ci.md`
beside it. Against release 1.2 (4a640b8) the RTL changes the host block
alone: a read word's effect is applied only once the host starts the word,
and the board reset clears the context peak (design review R87, R88). The
parser's record check changed too, but it is simulation code, so the
netlists of every other unit are those of 4a640b8. The lock is that of
dba428b, where the host block was placed again on the lock of 4a640b8
(`runs/replace_host_reads.md`).

Every run bound 65,718 of 65,718 shell cells and moved none, and nextpnr
routed all eleven clocks on the global network in the same order as in
release 1.2 (reg_clk, lookup_clk and core_clk on globals 0 to 2).

## Timing

| core_clk (MHz, target 125) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, release 1.2 (4a640b8) | 130.33 | 128.77 | 132.01 | 130.21 |
| direct, da8eed8 | 130.19 | 130.57 | 130.79 | 129.57 |
| hashed, release 1.2 (4a640b8) | 130.24 | 131.51 | 127.36 | 132.59 |
| hashed, da8eed8 | 133.08 | 130.21 | 130.79 | 132.07 |

| Clock (target MHz) | Release 1.2, eight runs | da8eed8, eight runs |
|---|---|---|
| lookup_clk (93.75) | 137.76 to 153.19 | 135.83 to 155.69 |
| reg_clk (50) | 147.06 to 157.48 | 160.08 to 168.12 |
| rgmii_rxc, every port (125) | 188.54 to 245.52 | 187.97 to 246.37 |
| hold violations, nextpnr | 0 | 0 |

The worst core_clk path of seven runs is again the ingress block's shared
imposition commit word into port 4's imposition block RAM (two LUTs, 88 %
routing); in direct seed 2 it is a parser base register of port 2. No host
path is among them.

```
pnr_direct_s4: failing endpoints 0, worst slack 0.282 ns
  u_ingress.commit_word -> u_ingress.g_port[4].u_port.u_imposition.g_slice[0].ram/DIA12
```

## Clock skew and crossings

`flow/clock_skew.py --interfaces` passed on all eight runs with the same
figures as release 1.2: every margin by pair positive, and the listed misses
for any pairing on core_clk (-0.121 ns), lookup_clk (-0.025 ns) and the
receive clocks (-0.001 ns), each with the assumed 0.30 ns* of global-wire
skew. The crossing check passed on all eight runs. The new held register
`xfer_commit` is among the host request's held data (`reg_clk -> core_clk`,
16 ns bound); the lists of seed 1 are `crossings_locked_direct_s1.tsv` and
`crossings_locked_hashed_s1.tsv`.

## Sizes, rates and the lookup rectangle

| Figure | Release 1.2 | da8eed8 |
|---|---|---|
| hashed LUT4 eq, FF, EBR | 37,638, 30,137, 120 | 37,652, 30,189, 120 |
| direct LUT4 eq, FF, EBR | 36,737, 29,921, 120 | 36,751, 29,973, 120 |
| idle latency, seven labels, direct / hashed (measured, CI) | 1857.2 / 1929.2 ns | 1857.2 / 1929.2 ns |
| line rate, three labels, hashed in / out | 11.9048 / 11.9007 Mpps | 11.9048 / 11.9007 Mpps |
| line rate, three labels and a pair, hashed | 11.9048 / 11.9007 Mpps, 71.43 M reads/s | 11.9048 / 11.9007 Mpps, 71.43 M reads/s |
| imposed side, direct / hashed out | 10.4137 / 10.4141 Mpps | 10.4137 / 10.4141 Mpps |
| lookup overload forwarded, direct / hashed | 11.7178 / 8.9289 Mpps | 11.7178 / 8.9289 Mpps |
| long-frame bus use | 98.93 % | 98.93 % |
| coverage | 99.0 % of 2,303 lines | 99.1 % of 2,333 lines |
| lookup rectangle LUT4 free, hashed | 1,013 to 1,055 of 4,320 | 1,045 to 1,063 of 4,320 |
| lookup rectangle LUT4 free, direct | 1,856 to 1,868 of 4,320 | 1,856 to 1,866 of 4,320 |
| lookup rectangle EBR free, hashed | 1 to 3 of 11 | 1 to 2 of 11 |

The 52 flip-flops added are the host block's pending bytes (40) and pending
peak (6), the two pending flags, the commit flag at both ends of the crossing
and the SPI slave's two commit registers.

## Pins

The host block's new placement moved the routes of its pins, and the router
also routed the SRAM DQ output enables anew, so the pin figures of the
interface document were read again from these eight runs
(`flow/crossings.py --io`, each run's `clock_skew.json`). The RGMII and SRAM
data and clock figures are unchanged: every RGMII and DQ input reaches its
IDDRX1F over the dedicated 0.05 ns wire, every output leaves its ODDRX1F over
the 0.10 ns wire, and core_clk reaches all 107 I/O registers 0.300 ns after
its root.

| Route (ns) | da8eed8, eight runs | Budget line it moves |
|---|---|---|
| SCK, CS#, MOSI pad to synchronizer | 2.89-2.91, 2.67-2.83, 2.70-2.84 | MISO margin 20.7 -> 20.1 ns, MISO release 69.1 -> 70.2 ns of 80 |
| MISO register and enable to the buffer | 3.26-3.34, 3.28-3.83 | |
| MDC, MDIO data, MDIO enable to the pad | 6.81-8.20, 6.65-8.97, 7.38-9.49 | MDIO against MDC 3.5 -> 2.9 ns |
| MDIO pad to synchronizer | 5.41-6.40 | MDIO read margin 61.4 -> 61.7 ns |
| SRAM DQ enable to the buffer | 2.74-5.19 | t_oe 7.56 to 7.73 ns against 7.5, in all eight runs |

The SRAM turnaround was exceeded in seven of the eight runs at 7bc7829 and is
exceeded in all eight here; it stays open (design review R86).

## Simulations of the same run

- Full-length cases: 14 of 14 runs pass, and 12 of 12 rate runs meet their
  targets (`tb/top/check_rates.py`).
- Coverage: 99.1 % of 2,333 procedural lines. Every line added in the host
  block and the SPI slave is reached. The 21 lines without a hit are all in
  code that this change did not touch, among them the egress event counters'
  source code function, which Verilator evaluates at compile time.
- Netlist smoke test and four-state run pass in both variants.
- Unit testbenches: 28 of 28 steps on seeds 1 to 3, with
  `egress_tx_drain_rate` judged as a listed miss.

## Not run here

`make model` (last at 29984b3; the lookup netlists are unchanged), the
out-of-context runs of the units that did not change, and the unlocked runs.
