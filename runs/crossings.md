# Crossings and I/O routes

We ran the crossing checker on three routed results: the hashed variant from
the first full place and route (seed 1, core_clk 91.1 MHz, record "First full
place and route") and the direct variant at commit bd28ce3 on seeds 1 and 2
(core_clk 123.9 and 114.0 MHz). None meets timing, no floorplan was used, and
the final records will be made again from the final runs. The checker was at
commit 8200b98 for the direct runs and eb25e8f for the hashed run, with the same
rules:

```
python3 flow/crossings.py --io --list runs/crossings_hashed_s1.tsv build/pnr_hashed_s1
python3 flow/crossings.py --io --list runs/crossings_direct_s1.tsv build/pnr_direct_s1
python3 flow/crossings.py --io --list runs/crossings_direct_s2.tsv build/pnr_direct_s2
python3 flow/timing_summary.py build/pnr_hashed_s1 build/pnr_direct_s1 build/pnr_direct_s2
```

Each crossing check loads `routed.json` into nextpnr again with `--no-pack
--no-place --no-route` and writes an SDF, which takes about 70 s. Every routed
step of the report's critical paths matched the SDF to the picosecond, and
every crossing path that nextpnr timed was covered by a longer or equal path
found by the checker. All three runs pass: every crossing ends in a
synchronizer or starts at a held register, every synchronizer is fed straight
from a register, and every delay is inside its bound. The timing summary of
the same runs:

```
clock         target MHz  pnr_hashed_s1       pnr_direct_s1       pnr_direct_s2
core_clk      125.00      91.12 -2.98 FAIL    123.93 -0.07 FAIL   114.04 -0.77 FAIL
lookup_clk    93.75       125.17 +2.68 pass   114.93 +1.97 pass   108.91 +1.48 pass
reg_clk       50.00       143.43 +13.03 pass  140.65 +12.89 pass  153.23 +13.47 pass
rgmii_rxc[0]  125.00      138.33 +0.77 pass   142.27 +0.97 pass   139.55 +0.83 pass
rgmii_rxc[1]  125.00      140.23 +0.87 pass   149.59 +1.32 pass   143.78 +1.04 pass
rgmii_rxc[2]  125.00      141.96 +0.96 pass   171.38 +2.17 pass   150.83 +1.37 pass
rgmii_rxc[3]  125.00      148.68 +1.27 pass   138.60 +0.78 pass   132.21 +0.44 pass
rgmii_rxc[4]  125.00      129.97 +0.31 pass   153.30 +1.48 pass   159.62 +1.74 pass
rgmii_rxc[5]  125.00      108.96 -1.18 FAIL   140.17 +0.87 pass   137.59 +0.73 pass
rgmii_rxc[6]  125.00      112.98 -0.85 FAIL   143.84 +1.05 pass   147.84 +1.24 pass
rgmii_rxc[7]  125.00      111.27 -0.99 FAIL   136.33 +0.67 pass   140.77 +0.90 pass
hold                      0 violations        0 violations        0 violations
```

## Crossings

Delays run from the launching clock pin to the capture register and include
the capture setup time. The eight ports are folded into one row per kind.

| From | To | Kind | Hashed s1 pairs | worst ns | Direct s1 pairs | worst ns | Direct s2 pairs | worst ns | Bound ns |
|---|---|---|---|---|---|---|---|---|---|
| rx_clk[p] | core_clk | synchronizer (sync_bits) | 152 | 1.39 | 152 | 1.20 | 152 | 1.68 | 8.00 |
| rx_clk[p] | core_clk | held data (cdc_fifo word) | 1256 | 5.49 | 1256 | 5.05 | 1256 | 4.66 | 16.00 |
| core_clk | rx_clk[p] | synchronizer (sync_bits) | 48 | 1.39 | 48 | 1.55 | 48 | 1.58 | 8.00 |
| core_clk | rx_clk[p] | reset synchronizer | 24 | 3.31 | 24 | 3.53 | 24 | 2.88 | 8.00 |
| core_clk | lookup_clk | synchronizer (sync_bits) | 31 | 1.14 | 31 | 1.14 | 31 | 1.34 | 8.00 |
| core_clk | lookup_clk | held data (cdc_fifo word) | 664 | 5.69 | 584 | 5.91 | 584 | 5.81 | 21.33 |
| lookup_clk | core_clk | synchronizer (sync_bits) | 33 | 1.46 | 33 | 2.47 | 33 | 2.74 | 8.00 |
| lookup_clk | core_clk | held data (cdc_fifo word) | 192 | 4.46 | 120 | 2.89 | 120 | 2.83 | 16.00 |
| lookup_clk | core_clk | held data (lookup context count) | 6 | 1.15 | 6 | 1.30 | 6 | 1.40 | 16.00 |
| reg_clk | core_clk | synchronizer (host request) | 1 | 1.60 | 1 | 1.35 | 1 | 1.10 | 8.00 |
| reg_clk | core_clk | held data (host request) | 17506 | 11.56 | 17634 | 8.79 | 17634 | 9.10 | 16.00 |
| core_clk | reg_clk | synchronizer (host acknowledge) | 1 | 0.76 | 1 | 1.12 | 1 | 0.78 | 8.00 |
| core_clk | reg_clk | synchronizer (fence and clock-loss toggles) | 2 | 0.96 | 2 | 1.31 | 2 | 1.17 | 8.00 |
| core_clk | reg_clk | synchronizer (SRAM done count) | 4 | 0.92 | 4 | 1.13 | 4 | 1.23 | 8.00 |
| core_clk | reg_clk | held data (host read data) | 32 | 1.58 | 32 | 1.71 | 32 | 1.67 | 40.00 |

The per-port counts match the RTL: 19 synchronizer inputs into core_clk per
port (5 pointer bits, the up flag, 12 monitor bits, the receive reset state),
6 back (5 pointer bits and the up flag) and the 3 flops of the receive reset
synchronizer. The held host request reaches 17,506 core_clk register inputs in
the hashed run and 17,634 in the direct runs, because the address decode feeds the enables of every configuration and
staging register. Its worst path, 11.56 ns in the hashed run, is the closest
to a bound (72 %). The lists grouped by register are `runs/crossings_hashed_s1.tsv`,
`runs/crossings_direct_s1.tsv` and `runs/crossings_direct_s2.tsv`.

## Pin routes

The same runs give the routes between pins and their first registers, from
the register clock pin or the pad (`--io`). The three runs agree on the kind
of register everywhere.

| Pins | Register | Hashed s1 ns | Direct s1 ns | Direct s2 ns |
|---|---|---|---|---|
| RGMII RXD, RX_CTL in | IDDRX1F beside the pad | 0.05 | 0.05 | 0.05 |
| RGMII TXD, TX_CTL, TXC out | ODDRX1F beside the pad | 0.10 | 0.10 | 0.10 |
| SPI SCK, CS#, MOSI in | reg_clk synchronizer | 6.38 to 7.54 | 7.00 to 7.49 | 5.83 to 6.82 |
| SPI MISO out | reg_clk register | 7.36 | 6.66 | 7.15 |
| MDIO in | reg_clk synchronizer | 2.75 to 2.91 | 2.96 to 3.46 | 2.89 to 3.09 |
| MDC, MDIO, MDIO enable out | reg_clk registers and one LUT | 4.09 to 6.89 | 4.57 to 6.43 | 4.76 to 6.83 |
| RESET# in | reset synchronizer inputs (LSR) | 3.92 to 7.23 | 3.09 to 6.50 | 3.52 to 7.74 |

Each RXC reaches its DCCA in 0.25 ns. The interface document turns these into
budgets.

## What was found on the way

- The report's `detailed_net_timings` are not route delays. They give the
  earliest and latest arrival at each sink from the launching clock edge, and
  only for some nets (32,384 of 77,841 in the hashed run). The checker
  therefore takes its delays from the SDF that nextpnr writes for the
  reloaded routed design, which holds the routed delay of every connection
  and the delay of every cell arc it times with. The longest sum of these
  slow-corner figures bounds each path in nextpnr's own model.

- The SDF that nextpnr writes has no write-clock-to-output arc for
  distributed RAM, so nextpnr itself never timed a crossing FIFO's word from
  its write. The checker adds the 0.717 ns arc from the Trellis database.
- Synthesis merges the held registers' nets into port names
  (`xfer_addr` becomes `evt_rd_addr`), so the checker names a register after
  its flip-flop cell, which keeps the register name.
- `spi_miso` had no output enable in these routed designs. The pin has been a
  tristate with a registered enable since, which a later routed run of the
  direct variant showed with the enable routed in 7.33 ns (SPI timing budget).
- Only the SRAM DQ bits whose read data are used keep an input register: 34
  of 36 in the hashed run (DQ12 and DQ13 have none) and 28 in the direct runs.
  The SRAM budget assumes a register on every bit it times.

## Not checked

- Whether a multi-bit value through `sync_bits` is really a gray code or
  otherwise safe to sample bit by bit. The checker accepts any direct
  register-to-synchronizer path. The RTL uses gray codes for every pointer,
  counter and epoch.
- The hashed variant at bd28ce3 was not routed, so its crossings are those
  of the first run.
- Delays are nextpnr's slow-corner model with zero clock network delay and no
  on-chip variation.
