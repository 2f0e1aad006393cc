# Lookup rectangle sites and a flop binding trial

Only logic cells are held to regions, so the committed lock keeps shell
flip-flops, carry cells and block RAMs inside the lookup rectangle. We
counted what each variant has left there, and tried once to hold the shell's
flip-flops to their regions by binding them after placement instead of by the
placer's region constraint.

## Site count

`flow/site_census.py` counts the LUT4, flip-flop and EBR sites of every
region from the device (lookup: 4,320, 4,320 and 11, as in the
specification's region table), and `flow/region_report.py` splits the
rectangle's sites in `routed.json` into shell, engine and free. The census
runs once inside nextpnr-ecp5 with `--run` on the hold probe, which is loaded
but never placed (`make site-census`, about 8 s, into
`build/site_census.json`). `make full` makes it before the place and route
runs.

The first version (a1b8f51) counted the sites in the pre-place script and
kept them in `floorplan.json`. That changed `flow/floorplan.py`, and the trial
below changed `flow/lock_write.py` and `flow/floorplan_check.py`, while this
release must keep its floorplan files as at 1019282. At 784bc62 the count
moved to its own script and those files went back to 1019282, so
`git diff 1019282 -- flow/pnr.sh flow/floorplan.py flow/floorplan_check.py
flow/lock_write.py constraints/enping.lpf` prints nothing.

`make pnr-direct SEED=1` and `make pnr-hashed SEED=1` on the lock of 1019282,
with the flow of a1b8f51, then `python3 flow/region_report.py build/pnr_direct_s1
build/pnr_hashed_s1 --out region_report.txt`. The place and route figures are
those of the seventh run (core_clk 134.26 and 141.06 MHz), and both runs
exited 0. Both were run again at 6c99920, which adds the lock writer option
below (off), and gave the same `enping.config` and the same reports.

At 784bc62 the report was run again on the same routed folders, from the
census (`python3 flow/region_report.py --census build/site_census.json
build/pnr_direct_s1 build/pnr_hashed_s1`). Both reports are byte-identical
to the earlier ones, and so are those of the three trial folders below. The
census of every region equals the count that the pre-place script had
written into `floorplan.json`.

```
Region lookup of build/pnr_hashed_s1, tiles 50, 37 to 76, 57
  Site        Sites  Shell  Engine   Free  Free %
  LUT4         4320    114    3258    948   21.9%
  flip-flop    4320   1114    1731   1475   34.1%
  EBR            11      2       6      3   27.3%
  Shell unit u_ingress: carry 94, flip-flop 951, EBR 2
  Free flip-flop sites beside a shell flip-flop in the same slice: 238
  Engine cells outside the region: EBR 2, LUT4 132, flip-flop 258
```

| Site | Total | Shell | Direct engine | Direct free | Hashed engine | Hashed free |
|---|---|---|---|---|---|---|
| LUT4 | 4,320 | 114 | 2,381 | 1,825 | 3,258 | 948 |
| Flip-flop | 4,320 | 1,114 | 1,612 | 1,594 | 1,731 | 1,475 |
| EBR | 11 | 2 | 7 | 2 | 6 | 3 |

The shell's cells in the rectangle are 1,114 flip-flops (951 `u_ingress`,
68 `u_host`, 64 `u_sram`, 28 `u_egress`, 3 top level), 114 carry cells (94
`u_ingress`, 20 `u_egress`) and the imposition tables of ingress ports 4 and 5.
The known-issues figure of 1,121 flip-flops and 136 carry cells does not match
the lock of 1019282.

The report was seen to fail on a folder without `routed.json`
(`build/trial_gen` while it routed), on a copy of `pnr_hashed_s1` whose
`routed.json` was cut at 50 MB and, at 784bc62, on `pnr_hashed_s1` with the
census moved away, each with exit 1:

```
region report FAIL build/trial_gen: no readable build/trial_gen/routed.json (No such file or directory)
region report FAIL build/region_cut: build/region_cut/routed.json is not JSON (Unterminated string starting at: line 1589287 column 20 (char 49999994))
region report FAIL: site census: no readable build/site_census.json (No such file or directory)
```

`tests/flow/test_checks.py` (class `RegionReport`) checks the split on a
made-up two-tile region and the failures on a missing, cut or unplaced input,
a missing or cut census, a census without the region or counted for other
rectangles, a zero site count, an unknown site and more cells than sites.
Class `SiteCensus` runs the census script on the device, checks the lookup
and device totals (208 EBR, 83,640 LUT4 and flip-flop sites) and sees it fail
without its output path.

## Flop binding trial

The trial ran at 6c99920 as an option of the lock writer (`LOCK_HOLD_FLOPS=1`).
At 0f02dbc the same code moved to `flow/lock_hold_flops.py`, a second
`--pre-route` script given after `flow/floorplan_check.py` in a run with
`LOCK_OUT` set. It moves every shell flop that lies outside its unit's region
to a free, legal flop site inside it and then writes the lock again. It tries the slice half of the LUT that drives the flop first and
then the nearest sites of the region, and feeds a flop that leaves its LUT
from M. A flop paired with an engine LUT only takes a site whose logic site is
free of the shell, so that the pair rule can still hold the LUT beside it. The
first version lacked that rule, and the hashed variant stopped before
placement on six such `u_sram` flops:

```
RuntimeError: 6 LUT and flip-flop pairs cross the lock boundary and cannot be held
(first: u_lookup.sram_rd_LUT4_Z_41 beside u_sram.buffer_addr_LUT4_C_Z_TRELLIS_FF_Q at X55/Y24/SLICEA.FF0)
```

The trial lock came from a locked hashed run on seed 1 with `LOCK_OUT` and
`LOCK_HOLD_FLOPS=1` set (nextpnr called with the arguments of `flow/pnr.sh`,
output in `build/trial_gen`). At 0f02dbc the same run with
`--pre-route flow/lock_hold_flops.py` added and `LOCK_HOLD_FLOPS` unset
wrote a lock and `flops_held.txt` identical to those of `build/trial_gen`,
with the same `floorplan_check.txt`. It was stopped in routing. It moved 2,275 flops and left none outside,
1,111 of them from the lookup rectangle. By region they were flops of the port slices
(1,252), of the host (453) and SRAM (313) regions, of the MAC bands (188) and
of the shared halves (69). The median move was 19 tiles and the
largest 84. That run went on to route, so it is the placement of
`pnr_hashed_s1` with only the flops moved. Both variants were then placed and
routed on the trial lock in the same way as `make pnr-<variant> SEED=1`, with
`FLOORPLAN_LOCK` pointing at it.

| Run | core_clk MHz (slack ns) | lookup_clk | reg_clk | Receive clocks from | Router1 s | Shell flops in rectangle | Engine flops outside | Engine LUT4 outside | Engine EBR outside | Free LUT4 | Free flip-flop |
|---|---|---|---|---|---|---|---|---|---|---|---|
| direct, committed lock | 134.26 (+0.55) | 138.18 | 152.14 | 198.18 | 515 | 1,114 | 161 | 82 | 1 | 1,825 | 1,594 |
| direct, trial lock | 128.88 (+0.24) | 148.99 | 155.21 | 198.89 | 1,132 | 3 | 96 | 70 | 0 | 1,813 | 2,640 |
| hashed, committed lock | 141.06 (+0.91) | 130.96 | 152.18 | 200.32 | 652 | 1,114 | 258 | 132 | 2 | 948 | 1,475 |
| hashed, trial lock | 128.19 (+0.20) | 142.21 | 148.61 | 206.53 | 1,286 | 3 | 182 | 176 | 0 | 992 | 2,510 |
| hashed placement, flops moved after it | 126.81 (+0.11) | 131.93 | 146.07 | 201.33 | 1,399 | 3 | 258 | 132 | 2 | 948 | 2,586 |

Every run met every clock with no hold violation. The three top-level flops
have no region and stay. The rectangle kept its 114 shell carry cells and two
shell EBR, because only flops were moved.

The rectangle gains about 1,050 free flip-flop sites, the engine keeps more of
its flops and every EBR inside it, and lookup_clk gains 11 MHz in both
variants. core_clk loses 0.31 ns (direct) and 0.71 ns (hashed) of slack, and
routing takes twice as long. The worst core_clk path moved from the host
block to the SRAM controller's `reads_issued` counter in all three trial runs
(49 to 61 steps, about 6 ns of routing):

```
trial_hashed_s1 core_clk: 7.80 ns (6.16 ns routing), slack 0.20 ns, 49 steps
  from u_sram.reads_issued_TRELLIS_FF_Q_23 (66, 23)
  to   u_sram.reads_issued_TRELLIS_FF_Q_27 (71, 21)
```

Its flops sat at Y 72 beside their carry chain, outside the SRAM region, and
were moved to Y 21 to 24, while the chain, which is not held, stayed where it
was. The variant runs also moved 96 (hashed) and 99 (direct) locked flops
from DI to M, against 12 and 15 on the committed lock, because a moved flop
left the LUT that the packer pairs it with. Seventeen flops of the SRAM output cells
(`u_sram.g_dq[...].u_out_cell`), placed near the top pins between X 69 and
120 and partly outside the SRAM region (X 30 to 96), were moved 3 to 39 tiles
(median 21). nextpnr does not time the paths from them to the pins, so that
cost is not in the table.

We keep the committed lock and the region rule. No make target runs
`flow/lock_hold_flops.py`, so the default flow is unchanged.
A second attempt would leave flops that belong to a carry chain or an I/O cell
where they are, and move only those inside the lookup rectangle.

## Not run

- The crossing check, `flow/path_report.py` and `ecppack` were not run on the
  trial runs, and the trial lock was not tried on seeds 2 to 4.
- `make shell` and `make replace-unit` were not run with the binding script.
- The variant runs on the trial lock were not repeated at 0f02dbc. Only the
  trial lock was written again, and it matched.
- `make full` was not run, so its census and region report steps have run
  only by hand (`make site-census` and the report on the two routed
  variants). `make flow-checks` passed (41 tests) at 784bc62.
