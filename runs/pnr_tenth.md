# Place and route, tenth pass: release 1.2

`make full PNR_JOBS=8` ran from a clean checkout of 4a640b8 with an empty
build folder and exited 0 after 2,155 s, with the CI run of `runs/ci.md`
beside it. The RTL is release 1.2's: the held write pointer as the only
reset of `cdc_fifo` (R74), the transmit enable in the egress block (R75),
PHY_CONTROL kept through a reg_clk reset and VERSION 3 (R76, R77), the
receive clock buffers in `mac_port` (R79) and the host block's one-hot write
decode (R81). The lock is that of 7bc7829: the MAC ports and host block
placed again at 33c947b and the egress block at 578634c
(`runs/replace_mac_host.md`). The same target at 7bc7829, whose host netlist
is the same cell by cell, gave the same eight timing columns, region reports
and skew figures, and failed only its unit-test stage, where the host unit
testbench did not build in Icarus (fixed in 4a640b8).

Every run bound 65,648 of 65,648 shell cells and moved none, and nextpnr
routed all eleven clocks on the global network:

```
routing clock net $glbnet$reg_clk using global 0
routing clock net $glbnet$lookup_clk using global 1
routing clock net $glbnet$core_clk using global 2
routing clock net g_port[7].u_mac.rx_clk using global 3
...
routing clock net g_port[0].u_mac.rx_clk using global 10
```

## Timing

| core_clk (MHz, target 125) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, release 1.1 (2103d08) | 131.58 | 130.17 | 132.07 | 132.08 |
| direct, release 1.2 (4a640b8) | 130.33 | 128.77 | 132.01 | 130.21 |
| hashed, release 1.1 (2103d08) | 130.77 | 130.72 | 130.19 | 128.06 |
| hashed, release 1.2 (4a640b8) | 130.24 | 131.51 | 127.36 | 132.59 |

| Clock (target MHz) | Release 1.1, eight runs | Release 1.2, eight runs |
|---|---|---|
| lookup_clk (93.75) | 137.21 to 153.16 | 137.76 to 153.19 |
| reg_clk (50) | 147.91 to 163.35 | 147.06 to 157.48 |
| rgmii_rxc, every port (125) | 195.01 to 247.16 | 188.54 to 245.52 |
| hold violations, nextpnr | 0 | 0 |

The worst core_clk path of seven runs is the ingress block's shared
imposition commit word into port 4's imposition block RAM, as in release 1.1
(two LUTs, 88 % routing); in direct seed 3 it is a parser base register of
port 2 (five LUTs).

```
pnr_hashed_s3: failing endpoints 0, worst slack 0.148 ns
  u_ingress.commit_word -> u_ingress.g_port[4].u_port.u_imposition.g_slice[0].ram/DIA12
```

## Clock skew

`flow/clock_skew.py --interfaces` passed on all eight runs. The database
figures are the same in every run; only the shortest receive clock path
moves by 2 ps between runs.

| Clock | Sinks | Skew, pips | Shortest path | Hold | Margin, any pairing | Margin, by pair |
|---|---|---|---|---|---|---|
| core_clk | 30,018 / 30,138 | 0.084 ns | 0.530 ns | 0.267 ns | -0.121 ns | 0.003 ns |
| lookup_clk | 1,339 / 1,555 | 0.084 ns | 0.590 ns | 0.231 ns | -0.025 ns | 0.049 ns |
| reg_clk | 451 | 0.010 ns | 0.590 ns | 0.231 ns | 0.049 ns | 0.049 ns |
| rgmii_rxc, each port | 306 | 0.060 ns | 0.590 to 0.592 ns | 0.231 ns | -0.001 to 0.001 ns | 0.049 to 0.051 ns |

Every margin takes 0.30 ns* of global-wire skew, which the database does not
give and which could not be read from the data sheet here. The bound for any
pairing is missed on core_clk (an event counter's code register into its
distributed RAM write address), lookup_clk and most receive clocks, and is
listed; every margin by pair is positive. The SRAM capture (c_out - c_in) and
the per-port RGMII transmit spread are 0 in the database's pip delays in
every run, and the interface document now takes them from these runs.

## Sizes, rates and the lookup rectangle

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| hashed LUT4 eq, FF, EBR | 37,417, 29,989, 120 | 37,638, 30,137, 120 |
| direct LUT4 eq, FF, EBR | 36,498, 29,773, 120 | 36,737, 29,921, 120 |
| idle latency, seven labels, direct / hashed (measured) | 1857.2 / 1929.2 ns | 1857.2 / 1929.2 ns |
| idle latency, counted | 1.93 / 1.99 us | 1.93 / 1.99 us |
| line rate, three labels, hashed in / out | 11.9048 / 11.9007 Mpps | 11.9048 / 11.9007 Mpps |
| line rate, three labels and a pair, hashed | 11.9048 / 11.9007 Mpps, 71.43 M reads/s | 11.9048 / 11.9007 Mpps, 71.43 M reads/s |
| imposed side, direct / hashed out | | 10.4137 / 10.4141 Mpps of 10.4167 |
| lookup overload forwarded, direct / hashed | 11.7178 / 8.9289 Mpps | 11.7178 / 8.9289 Mpps |
| long-frame bus use | 98.93 % | 98.93 % |
| coverage | 99.0 % of 2,198 lines | 99.0 % of 2,303 lines |
| lookup rectangle LUT4 free, hashed | 958 of 4,320 | 1,013 to 1,055 of 4,320 |
| lookup rectangle LUT4 free, direct | | 1,856 to 1,868 of 4,320 |
| lookup rectangle EBR free, hashed | | 1 to 3 of 11 |

The growth is the egress block's transmit enable (474 LUT4 equivalents in
the unit) and the host block's write decode.

## Simulations of the same run

- Full-length cases: 14 of 14 runs pass, and 12 of 12 rate runs meet their
  targets (`tb/top/check_rates.py`).
- Coverage: 99.0 % of 2,303 procedural lines. The new lines without a hit
  are five case lines of the egress event counters' source code function,
  which Verilator evaluates at compile time for its constant arguments.
- Netlist smoke test and four-state run pass in both variants.
- Unit testbenches: 28 of 28 steps on seeds 1 to 3, with
  `egress_tx_drain_rate` judged as a listed miss.

## Not run here

`make model` (last at 29984b3; the lookup netlists are unchanged), the
out-of-context runs of the units that did not change, and the unlocked runs.
