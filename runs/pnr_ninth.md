# Place and route, ninth pass: held write pointers in the lookup crossings

The crossing unit testbench, with the metastability model of `sync_bits` on, showed that `cdc_fifo` can pass one stale word after a write side reset (design review R73). In `lookup_top` that word can be a stale decision for a port. The four lookup crossings now set `HOLD_POINTERS` (de6add0): the write pointer keeps its value through a reset and is zeroed at cycle 8 of the low wait. Only the lookup engine changes. It is not part of the locked shell and is placed in its rectangle in every run, so no shell unit was placed again, and the eight MAC receive FIFOs keep the old reset.

`flow/shell_names.py --netlist` shows the unit netlists of `mac_port`, `ingress_block`, `egress_block`, `sram_ctrl` and `host_block` from this run the same cell by cell as those of `make full` at 2103d08; only the two lookup netlists differ.

## Out of context

`make ooc OOC_UNITS="lookup_top:direct lookup_top:hashed" OOC_JOBS=4` on a fresh clone of 29984b3 (the RTL of de6add0) met the one-third margin on every seed:

| lookup_top (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct core_clk (166) | 181.85 | 195.92 | 208.86 | 191.75 |
| direct lookup_clk (125) | 150.47 | 149.63 | 148.10 | 149.45 |
| hashed core_clk (166) | 189.72 | 196.23 | 200.72 | 195.81 |
| hashed lookup_clk (125) | 146.07 | 142.09 | 130.98 | 146.20 |

## Both variants on the lock: `make full` at 56840cc

`make full PNR_JOBS=8` ran from a clean checkout of 56840cc with an empty build folder and exited 0 after 1,826 s. Every clock met its target on all eight runs with no hold violation, every run bound 65,178 of 65,178 shell cells and moved none, and the crossing check, path report, region report and `ecppack` passed on all eight.

| core_clk (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, release 1.1 (2103d08) | 131.58 | 130.17 | 132.07 | 132.08 |
| direct, held pointers (56840cc) | 130.24 | 132.08 | 132.07 | 132.91 |
| hashed, release 1.1 (2103d08) | 130.77 | 130.72 | 130.19 | 128.06 |
| hashed, held pointers (56840cc) | 132.77 | 132.14 | 132.75 | 129.25 |

lookup_clk 125.96 to 152.00 MHz, reg_clk 155.59 to 161.71 MHz, receive clocks 195.01 to 246.49 MHz. No worst path lies in the lookup engine. The direct runs end at the shared imposition commit word (port 4's imposition RAM, +0.32 to +0.48 ns), hashed seeds 1 to 3 at the host's descriptor write enable (+0.43 to +0.47 ns), and hashed seed 4 at the SRAM write ready into the host block:

```
pnr_hashed_s4: failing endpoints 0, worst slack 0.263 ns
  0.263  5 LUTs  83 %  u_sram.wr_ready -> u_host.apply_local ... /CE
```

| Figure | Release 1.1 (2103d08) | Held pointers (56840cc) |
|---|---|---|
| hashed LUT4 eq, FF, EBR | 37,417, 29,989, 120 | 37,328, 29,989, 120 |
| direct LUT4 eq, FF, EBR | 36,498, 29,773, 120 | 36,427, 29,773, 120 |
| lookup rectangle LUT4 free, hashed | 958 of 4,320 | 1,015 to 1,051 of 4,320 |
| idle latency, seven labels, direct / hashed | 1857.2 / 1929.2 ns | 1857.2 / 1929.2 ns (CI cases at de6add0) |
| line rate, three labels, hashed in / out | 11.9048 / 11.9007 Mpps | 11.9048 / 11.9007 Mpps |
| lookup overload forwarded, direct / hashed | 11.7178 / 8.9289 Mpps | 11.7178 / 8.9289 Mpps |
| coverage | 99.0 % of 2,198 lines | 98.6 % of 2,229 lines |
| unit testbench steps | 21 of 21 | 34 of 34 |

The held pointer moves the zeroing onto the flip-flops' synchronous reset, so each lookup crossing is smaller (13 LUT4 fewer for `cdc_fifo` alone at 72 bits and 16 entries).

The simulations of the same run: full-length cases 14 of 14 pass in both variants and 12 of 12 rate runs meet their targets; the netlist smoke test and the four-state run pass in both variants; the unit testbenches pass 34 of 34 steps, the three listed misses of the crossing testbench among the passing steps. Coverage fell to 98.6 % because the default-reset branch of `cdc_fifo` is now used only by the MAC receive FIFOs, and the CI cases do not reach its drop and retry lines there (10 lines); the crossing unit testbench runs them but is not in the figure.

Not run here: `make model` runs on its own (29984b3, `runs/model_checking.md`), `make ooc` for the units that did not change, the unlocked runs, and the pin figures of the interface document, which were not read again (their runs are those of 2103d08).
