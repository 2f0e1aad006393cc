# First full place and route

Both variants were synthesized, placed and routed once with no floorplan, as `make pnr-hashed pnr-direct SEED=1` running side by side. nextpnr-ecp5 0.11.1 ran with the static placer, seed 1 and `--ignore-rel-clk`. No allow-fail or allow-unconstrained option was given, so nextpnr ended with an error on the failing clocks. It still writes its report JSON, routed netlist and configuration before it stops, and every figure below comes from those files and the log. The excerpts are in `runs/pnr_first_hashed.txt` and `runs/pnr_first_direct.txt`.

The sources were commit 91d5ca7 with uncommitted work in the tree: the crossing FIFO change that was committed next as 0f1d43e, the egress block as later committed in b96e04b, and work in progress in `rtl/ingress/` and the other egress files. The sha256 of `git diff 91d5ca7 -- rtl` at the start was 0dd09f21…790c. These figures therefore describe a snapshot and not a commit.

## Clocks

nextpnr took the receive clocks from the FREQUENCY lines of the board constraints and derived the PLL outputs from the 25 MHz reference:

```
Input frequency of PLL 'u_clocks.u_pll' is constrained to 25.0 MHz
Derived frequency constraint of 125.0 MHz for net core_clk
Derived frequency constraint of 93.8 MHz for net lookup_clk
Derived frequency constraint of 50.0 MHz for net reg_clk
```

Every clock was constrained, and each clock that drives flip-flops was reported. nextpnr keeps the period in whole picoseconds, so the 93.75 MHz target of lookup_clk appears as 93.76 MHz.

## Results

| Figure | Hashed | Direct |
|---|---|---|
| LUT4 equivalents after synthesis | 35453 | 34394 |
| TRELLIS_COMB after packing (of 83640) | 36929 | 35862 |
| TRELLIS_FF (of 83640) | 26610 | 26113 |
| TRELLIS_RAMW (of 10455) | 1049 | 1019 |
| DP16KD (of 208) | 112 | 112 |
| I/O pins | 169 | 169 |
| nextpnr wall time | 36 min 33 s | 89 min 23 s |

| Clock | Target MHz | Hashed MHz | Hashed slack ns | Direct MHz | Direct slack ns |
|---|---|---|---|---|---|
| core_clk | 125 | 91.1 | -2.98 | 95.5 | -2.48 |
| lookup_clk | 93.75 | 125.2 | 2.68 | 107.5 | 1.36 |
| reg_clk | 50 | 143.4 | 13.03 | 138.1 | 12.76 |
| rgmii_rxc[0] | 125 | 138.3 | 0.77 | 110.2 | -1.08 |
| rgmii_rxc[1] | 125 | 140.2 | 0.87 | 115.7 | -0.65 |
| rgmii_rxc[2] | 125 | 142.0 | 0.96 | 129.9 | 0.30 |
| rgmii_rxc[3] | 125 | 148.7 | 1.27 | 121.0 | -0.26 |
| rgmii_rxc[4] | 125 | 130.0 | 0.31 | 136.4 | 0.67 |
| rgmii_rxc[5] | 125 | 109.0 | -1.18 | 133.9 | 0.53 |
| rgmii_rxc[6] | 125 | 113.0 | -0.85 | 127.2 | 0.14 |
| rgmii_rxc[7] | 125 | 111.3 | -0.99 | 114.0 | -0.77 |

Slack is the clock period minus the worst routed path. Neither variant closes. The wall times were taken on a shared machine with a load average of 50 to 80 on 15 cores, so they overstate what a quiet machine needs. The direct run routed for longer mainly because it shared the machine with a CI run.

nextpnr-ecp5 reports nothing about hold. Neither its log nor its report JSON contains a hold or minimum-delay figure, so hold is unchecked.

The configurations of both runs pack with `ecppack`, and the bitstreams were kept out of the tree.

## Placement

| Colour | Cells |
|---|---|
| red | lookup_top (`u_lookup`) |
| blue | ingress_block (`u_ingress`) |
| green | egress_block (`u_egress`) |
| orange | the eight MACs (`g_port`) |
| purple | sram_ctrl (`u_sram`) |
| cyan | host_block (`u_host`) |
| grey | clocks, resets and I/O |

Each pixel block is one tile, coloured by the unit with the most cells in it.

![Hashed placement](placement_hashed.png)

![Direct placement](placement_direct.png)

## What limits closure

core_clk fails in both variants on a path that crosses units without a register at the boundary, and most of its delay is routing across the die. No out-of-context run can see such a path.

In the hashed run the worst path starts at a flip-flop in the queue-full logic of egress_block (`full_valid`, tile 98,16), runs through the port state logic of egress port 1 and ends in the release logic of ingress port 1. Two long hops carry it across the die:

```
routing  2.97  6.51 Net u_ingress.g_port[1].u_port.u_release.ev_load_..._Q[2] (98,18) -> (60,45)
routing  1.84  8.52 Net u_ingress.g_port[1].u_port.u_release.ev_load (60,45) -> (53,67)
2.39 ns logic, 8.58 ns routing
```

In the direct run the worst path starts at the read pointer of the lookup read FIFO, passes the write arbitration of sram_ctrl (`issue_write`) and ends on the clock enable of the SRAM address register in host_block. The write handshake between sram_ctrl and host_block therefore depends in the same cycle on the state of the lookup read FIFO:

```
routing  2.05  6.15 Net u_host.updated_port_..._Z[1] (73,5) -> (75,27)
routing  1.81  8.78 Net u_host.xfer_ack_..._Z[2] (75,27) -> (66,6)
routing  1.52 10.48 Net u_host.sram_addr_TRELLIS_FF_Q_CE (66,6) -> (67,24)
2.02 ns logic, 8.46 ns routing
```

A register at one end of each boundary would cut these paths (a registered event from egress to ingress, and a registered or skid-buffered write ready from sram_ctrl to host_block). The region constraints would also keep each pair of ends closer than the unconstrained placer did.

Several receive clocks fail by up to 1.2 ns: PHYs 5 to 7 in the hashed run and PHYs 0, 1, 3 and 7 in the direct run. Every one of these worst paths runs from the rx_ctl input register at the pin to the write data register of the receive FIFO, which the placer pulled 24 to 46 columns inwards towards the core side of the FIFO. Routing takes 6.0 to 6.9 ns of their 8.3 to 9.2 ns. The same MAC closes at 182 MHz out of context, and the failing ports change between the variants, so this is placement alone and the port-group regions of the floorplan should fix it.

lookup_clk passes with 1.4 ns to spare in the direct variant and 2.7 ns in the hashed one. reg_clk has a large margin.

The out-of-context record gives the limit of each unit once it sits in its own region.

## Unit sizes

The per-unit split comes from a separate synthesis with the hierarchy kept (`make units-hashed units-direct`, read_slang with `--best-effort-hierarchy` and `synth_ecp5 -noflatten`). It ran at commit 0f1d43e with the same uncommitted ingress and egress work. Keeping the hierarchy stops optimization across unit boundaries, so the totals differ slightly from the flat synthesis.

| Unit | Hashed LUT4 eq | Hashed FF | Hashed EBR | Direct LUT4 eq |
|---|---|---|---|---|
| 8 x mac_port | 5497 | 4160 | 0 | 5504 |
| ingress_block | 12902 | 12890 | 24 | 12902 |
| lookup_top | 3316 | 2064 | 8 | 2362 |
| egress_block | 10751 | 6594 | 80 | 10751 |
| sram_ctrl | 171 | 475 | 0 | 171 |
| host_block | 1285 | 1309 | 0 | 1263 |
| resets and top-level logic | 4 | 9 | 0 | 4 |
| total | 33926 | 27501 | 112 | 32957 |

The hashed lookup_top contains 1915 LUT4 equivalents in the engine itself and 1173 in its four crossing FIFOs, which are built from distributed RAM. The lookup region is sized from the hashed engine's out-of-context figure with 30 % spare:

- 3182 LUT4 equivalents x 1.3 = 4137 LUT4 sites, which is 518 logic tiles of eight LUT4s.
- 113 distributed RAM cells need 113 of those tiles, because each takes three of a tile's four slices.
- 8 EBR x 1.3 gives 11 EBR, so the rectangle must span EBR rows that hold at least 11 blocks.

The hierarchical synthesis gives 3316 LUT4 equivalents, 4 % more than the out-of-context figure and well inside the spare.

## Not done or not checked

- Hold, as stated above.
- The routed delays of the clock crossings, which `--ignore-rel-clk` leaves out of the timing analysis.
- Seeds 2 to 4. Only seed 1 was run.
- No floorplan exists yet, so the shell placement is not locked and the variants do not share it.
