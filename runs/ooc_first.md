# Out-of-context timing, first runs

Every unit is synthesized and placed on its own by `flow/ooc/run.sh`, and `make ooc` runs all seven side by side. Each clock is constrained a third above its system frequency: core_clk and the receive clock at 166 MHz, lookup_clk at 125 MHz and reg_clk at 66.7 MHz. nextpnr-ecp5 0.11.1 ran with the static placer and seed 1, and no timing or I/O check was relaxed.

We ran the set twice while the ingress and egress units were still being reworked for timing:

| Run | Sources | Wall time |
|---|---|---|
| first | commit 91d5ca7 with uncommitted changes in `rtl/common/cdc_fifo.sv`, `rtl/ingress/` and `rtl/egress/` | 10 min 54 s |
| second | commit 59b30f5 with uncommitted changes in `rtl/host/host_block.sv`, `rtl/ingress/` and two egress files | 9 min 28 s |

Between the runs the pin wrappers were changed to pad the parity tree to whole 16-bit groups, which removed a lint warning and left the logic as it was.

## Setup

- mac_port, lookup_top, ingress_block and egress_block are placed with `--out-of-context` and get their clocks from a small pre-pack script. nextpnr places IDDRX1F and ODDRX1F only beside a top-level pin, so mac_port has them replaced by fabric flip-flops (`flow/ooc/ddr_cells.v`).
- sram_ctrl and host_block drive tristate pins, which an out-of-context run cannot have. They sit in pin wrappers (`sram_ooc`, `host_ooc`) that keep the real SRAM, SPI and management pins from the board constraints and carry every other port through a serial shift register and a registered parity tree. The wrapper clocks use the pins of PHY 0 and PHY 1.
- host_block is built with HASHED set, and lookup_top is run for both variants.

## Results

LUT4 equivalents count a CCU2C as two LUT4s and a distributed RAM cell as six, which matches nextpnr's count before packing. Size figures are from the second run.

| Unit | LUT4 eq | FF | EBR | Clock | Target MHz | First run MHz | Second run MHz | Second run slack ns |
|---|---|---|---|---|---|---|---|---|
| mac_port | 665 | 547 | 0 | rgmii_rxc | 166 | 182.3 | 182.3 | 0.54 |
| | | | | core_clk | 166 | 175.4 | 175.4 | 0.32 |
| lookup_top, direct | 2307 | 1680 | 8 | core_clk | 166 | 154.9 | 154.9 | -0.43 |
| | | | | lookup_clk | 125 | 126.1 | 126.1 | 0.07 |
| lookup_top, hashed | 3182 | 2064 | 8 | core_clk | 166 | 153.4 | 153.4 | -0.49 |
| | | | | lookup_clk | 125 | 131.4 | 131.4 | 0.39 |
| ingress_block | 13465 | 13390 | 24 | clk (core) | 166 | 108.7 | 156.9 | -0.35 |
| egress_block | 10569 | 6943 | 80 | clk (core) | 166 | 152.0 | 160.1 | -0.22 |
| sram_ctrl | 218 | 735 | 0 | clk (core) | 166 | 228.6 | 201.7 | 1.07 |
| host_block | 1528 | 2423 | 0 | core_clk | 166 | 158.5 | 162.3 | -0.14 |
| | | | | reg_clk | 66.7 | 172.6 | 166.4 | 8.98 |

mac_port and sram_ctrl meet the margin in both runs. The other five miss it, so `make ooc` fails. mac_port and lookup_top had the same sources in both runs and gave exactly the same figures, so the placer is repeatable for a given netlist. sram_ctrl lost 12 % with no change to its RTL, only the wrapper padding, which is the spread to expect from a single seed.

In the second run Yosys warned that `g_port[0..7].req_taken` in ingress_block is used but has no driver. That unit was in the middle of an edit, so its second figure does not describe a working design.

## What limits each unit

In both lookup variants the core_clk side fails on the write push of the request FIFO (19 to 21 levels, two thirds of the delay in routing). lookup_clk passes with little room, and its worst path ends on the context in-use flags after 25 to 27 levels.

```
core_clk: 6.52 ns (4.39 ns routing), slack -0.49 ns, 19 steps
  from held_valid_TRELLIS_FF_Q (46, 49)
  to   request_fifo.wr_push_LUT4_Z_C_TRELLIS_FF_Q (61, 51)
```

ingress_block now fails on a block RAM read that goes straight into fabric. The first run had failed on a 21-level path from a release request through the statistics pick to a byte counter (9.20 ns), which the rework removed.

```
clk: 6.37 ns (1.93 ns routing), slack -0.35 ns, 5 steps
  from g_port[1].u_port.imposition.0.0 (75, 70)
  to   g_port[1].u_port.u_release.entry_words_TRELLIS_FF_Q_108 (72, 67)
```

The DP16KD clock-to-output alone is about 4.3 ns here. The same pattern limited egress_block in the first run (6.58 ns from a queue bank to its read word). Enabling the EBR output register would remove these paths at the cost of one cycle of read latency.

egress_block in the second run fails on a 21-level path from a descriptor read to the admission room flag of port 5. host_block fails on the path from the synchronized register request to the port configuration registers (13 levels, 4.87 ns of 6.16 ns in routing).

## Not checked

- nextpnr reports no hold analysis, so hold was not checked.
- nextpnr lists the paths between clocks but does not time them, and they are not bounded here.
- One seed was run per unit.
