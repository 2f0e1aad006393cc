# Second full place and route, hashed variant

We placed and routed the hashed variant again from a clean clone of commit
dd969bf with `make pnr-hashed SEED=1`: nextpnr-ecp5 0.11.1, static placer,
seed 1, `--ignore-rel-clk`, no allow-fail or allow-unconstrained option, no
floorplan. Since the first run the ingress, egress and lookup units were
pipelined for timing, the crossing FIFO's write ready became a register and
the egress descriptor queue moved into block RAM. Commit c611fe9, which came
next, shortens the lookup iteration and was not placed.

The run took about 22 minutes on a machine shared with two CI runs (SA
refinement 170 s, router 551 s). nextpnr ended with an error on the two
failing clocks after writing its report, which the figures below come from.

| Figure | First run (snapshot near 91d5ca7) | Second run (dd969bf) |
|---|---|---|
| TRELLIS_COMB | 36,929 | 34,557 |
| TRELLIS_FF | 26,610 | 29,190 |
| TRELLIS_RAMW | 1,049 | 921 |
| DP16KD | 112 | 120 |

| Clock | Target MHz | First run MHz | Second run MHz | Slack ns |
|---|---|---|---|---|
| core_clk | 125 | 91.1 | 119.8 | -0.35 |
| lookup_clk | 93.75 | 125.2 | 111.0 | 1.66 |
| reg_clk | 50 | 143.4 | 150.5 | 13.36 |
| rgmii_rxc[0] | 125 | 138.3 | 137.0 | 0.70 |
| rgmii_rxc[1] | 125 | 140.2 | 134.8 | 0.58 |
| rgmii_rxc[2] | 125 | 142.0 | 139.5 | 0.83 |
| rgmii_rxc[3] | 125 | 148.7 | 123.1 | -0.13 |
| rgmii_rxc[4] | 125 | 130.0 | 162.5 | 1.85 |
| rgmii_rxc[5] | 125 | 109.0 | 133.8 | 0.52 |
| rgmii_rxc[6] | 125 | 113.0 | 151.9 | 1.42 |
| rgmii_rxc[7] | 125 | 111.3 | 151.5 | 1.40 |

Two clocks still fail, by 0.35 ns and 0.13 ns. nextpnr reports nothing about
hold, so hold is unchecked.

```
core_clk: 8.35 ns (6.13 ns routing), slack -0.35 ns, 25 steps
  from g_port[1].u_mac.rx...TRELLIS_FF_Q (94, 36)
  to   u_ingress.g_port[1].u_port.u_release.orphan_room...TRELLIS_FF_Q (64, 67)
rgmii_rxc[3]: 8.12 ns (6.04 ns routing), slack -0.12 ns, 19 steps
  from rgmii_rx_ctl[3]$tr_io$IOL (0, 35)
  to   g_port[3].u_mac.rx_fifo.wr_push...TRELLIS_FF_Q (24, 51)
```

Both remaining paths are routing: the core_clk path runs from a MAC on the
right edge into the ingress release logic in the middle of the die, and the
receive path from a left-side pin to a FIFO register 24 columns in. Region
constraints that keep each port's MAC and ingress logic near its pins, and a
register at the MAC-to-ingress boundary, are the next step. The direct
variant was not placed again.

![Hashed placement, second run](placement_hashed_second.png)
