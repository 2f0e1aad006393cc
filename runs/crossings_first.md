# Crossings and I/O routes, first runs

We ran the crossing checker on the routed results of the first full place and
route of both variants (seed 1, record "First full place and route"): the
hashed variant with core_clk at 91.1 MHz and the direct variant at 95.5 MHz.
Neither meets timing, and the final records will be made again from the final
runs. The checker was at commit eb25e8f:

```
python3 flow/crossings.py --io --list runs/crossings_hashed_s1.tsv build/pnr_hashed_s1
python3 flow/crossings.py --io --list runs/crossings_direct_s1.tsv build/pnr_direct_s1
```

Each call loads `routed.json` into nextpnr again with `--no-pack --no-place
--no-route` and writes an SDF, which takes about 70 s. Every routed step of
the report's critical paths matched the SDF to the picosecond, and every
crossing path that nextpnr timed was covered by a longer or equal path found
by the checker. Both runs pass: every crossing ends in a synchronizer or starts
at a held register, every synchronizer is fed straight from a register, and
every delay is inside its bound.

## Crossings

Delays run from the launching clock pin to the capture register and include
the capture setup time. The eight ports are folded into one row per kind.

| From | To | Kind | Hashed pairs | Hashed worst ns | Direct pairs | Direct worst ns | Bound ns |
|---|---|---|---|---|---|---|---|
| rx_clk[p] | core_clk | synchronizer (sync_bits) | 152 | 1.39 | 152 | 1.21 | 8.00 |
| rx_clk[p] | core_clk | held data (cdc_fifo word) | 1256 | 5.49 | 1256 | 5.20 | 16.00 |
| core_clk | rx_clk[p] | synchronizer (sync_bits) | 48 | 1.39 | 48 | 1.33 | 8.00 |
| core_clk | rx_clk[p] | reset synchronizer | 24 | 3.31 | 24 | 2.37 | 8.00 |
| core_clk | lookup_clk | synchronizer (sync_bits) | 31 | 1.14 | 31 | 1.38 | 8.00 |
| core_clk | lookup_clk | held data (cdc_fifo word) | 664 | 5.69 | 584 | 6.82 | 21.33 |
| lookup_clk | core_clk | synchronizer (sync_bits) | 33 | 1.46 | 33 | 1.13 | 8.00 |
| lookup_clk | core_clk | held data (cdc_fifo word) | 192 | 4.46 | 120 | 3.41 | 16.00 |
| lookup_clk | core_clk | held data (lookup context count) | 6 | 1.15 | 6 | 1.02 | 16.00 |
| reg_clk | core_clk | synchronizer (host request) | 1 | 1.60 | 1 | 1.00 | 8.00 |
| reg_clk | core_clk | held data (host request) | 17506 | 11.56 | 17506 | 9.34 | 16.00 |
| core_clk | reg_clk | synchronizer (host acknowledge) | 1 | 0.76 | 1 | 1.24 | 8.00 |
| core_clk | reg_clk | synchronizer (fence and clock-loss toggles) | 2 | 0.96 | 2 | 1.14 | 8.00 |
| core_clk | reg_clk | synchronizer (SRAM done count) | 4 | 0.92 | 4 | 1.31 | 8.00 |
| core_clk | reg_clk | held data (host read data) | 32 | 1.58 | 32 | 1.64 | 40.00 |

The per-port counts match the RTL: 19 synchronizer inputs into core_clk per
port (5 pointer bits, the up flag, 12 monitor bits, the receive reset state),
6 back (5 pointer bits and the up flag) and the 3 flops of the receive reset
synchronizer. The held host request reaches 17,506 core_clk register inputs,
because the address decode feeds the enables of every configuration and
staging register. Its worst path, 11.56 ns in the hashed run, is the closest
to a bound (72 %). The lists grouped by register are `runs/crossings_hashed_s1.tsv`
and `runs/crossings_direct_s1.tsv`.

## Pin routes

The same runs give the routes between pins and their first registers, from
the register clock pin or the pad (`--io`). Both variants agree on the kind
of register everywhere.

| Pins | Register | Hashed ns | Direct ns |
|---|---|---|---|
| RGMII RXD, RX_CTL in | IDDRX1F beside the pad | 0.05 | 0.05 |
| RGMII TXD, TX_CTL, TXC out | ODDRX1F beside the pad | 0.10 | 0.10 |
| SPI SCK, CS#, MOSI in | reg_clk synchronizer | 6.38 to 7.54 | 6.16 to 6.87 |
| SPI MISO out | reg_clk register | 7.36 | 6.40 |
| MDIO in | reg_clk synchronizer | 2.75 to 2.91 | 2.62 to 4.27 |
| MDC, MDIO, MDIO enable out | reg_clk registers and one LUT | 4.09 to 6.89 | 3.68 to 7.49 |
| RESET# in | reset synchronizer inputs (LSR) | 3.92 to 7.23 | 4.32 to 6.95 |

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
- `spi_miso` has no output enable in the routed design (see the SPI timing
  budget).
- Only the SRAM DQ bits whose read data are used keep an input register: 34
  of 36 in the hashed run (DQ12 and DQ13 have none) and 28 in the direct run.
  The SRAM budget assumes a register on every bit it times.

## Not checked

- Whether a multi-bit value through `sync_bits` is really a gray code or
  otherwise safe to sample bit by bit. The checker accepts any direct
  register-to-synchronizer path. The RTL uses gray codes for every pointer,
  counter and epoch.
- The second direct run (seed 2) was still being placed and is not included.
- Delays are nextpnr's slow-corner model with zero clock network delay and no
  on-chip variation.
