# Out of context on seeds 1 to 4

`make ooc` now runs every unit on each of `SEEDS` (default 1 to 4), side by
side. It was run at 61b9fee, whose RTL is that of 4a319d6 (release 1.0), in
two parts: `OOC_UNITS="mac_port lookup_top:direct lookup_top:hashed
egress_block sram_ctrl"` and `OOC_UNITS="ingress_block host_block"`. Each
clock is constrained a third above its system frequency (core_clk and the
receive clock at 166 MHz, lookup_clk at 125 MHz, reg_clk at 66.7 MHz). The
egress block uses the heap placer and every other unit the static placer, as
`flow/ooc/run.sh` gives. Routed figures in MHz:

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| mac_port | core_clk | 220.31 | 202.10 | 193.99 | 198.18 |
| mac_port | rgmii_rxc | 233.05 | 255.04 | 239.29 | 231.11 |
| lookup_top direct | core_clk | 196.54 | 197.39 | 173.61 | 185.60 |
| lookup_top direct | lookup_clk | 145.01 | 141.96 | 147.49 | 151.38 |
| lookup_top hashed | core_clk | 190.15 | 189.93 | 196.73 | 197.63 |
| lookup_top hashed | lookup_clk | 145.12 | 146.52 | 141.86 | 151.45 |
| egress_block | core_clk | 185.43 | 178.89 | 182.32 | 180.96 |
| sram_ctrl | core_clk | 226.40 | 241.49 | 227.69 | 242.07 |
| host_block | core_clk | 181.72 | 186.74 | 185.74 | 176.55 |
| host_block | reg_clk | 168.18 | 174.64 | 167.00 | 167.76 |
| ingress_block | core_clk | 166.47 | 172.56 | 170.79 | **164.88** |

Every run has no hold violation. 27 of 28 runs meet the margin. The ingress
block misses it on seed 4 by 0.04 ns:

```
u_records.pop -> u_port.imp_read (2 LUTs) -> u_release.out_slot LSR (1 LUT)
6.07 ns, 1.22 ns logic, 4.84 ns routing, cells from (78,66) to (57,83)
```

Seed 2 fails on the same path with 0.23 ns to spare. Seed 1 ends at the
imposition table address from the release's head register and seed 3 at the
shared statistics load enable. Alone, nothing holds a port together, so a
release path can span a quarter of the die; in the full design each port sits
in its region beside its MAC. The ingress block is changed in release 1.1 and
timed again there.

## Release 1.1

The host block with the board reset (`make ooc OOC_UNITS=host_block` at
9ef7400): core_clk 178.54, 170.50, 167.95 and 195.12 MHz on seeds 1 to 4,
reg_clk 166.86 to 177.18 MHz. The ingress block with the entropy-label skip
(`make ooc OOC_UNITS=ingress_block` at e12e101, the RTL of 300cfd5): 172.56,
176.12, 179.99 and 167.87 MHz, the same as at 7000bc4
(`runs/ooc_entropy.md`). Every run meets the margin with no hold violation;
the other units did not change.
