# Floorplan and shell lock

We built per-unit synthesis, the region script, the shell lock and the lock
checks, and placed the shell on them. All runs used nextpnr-ecp5 0.11.1 with
`--placer static`, `--seed 1` and `--ignore-rel-clk`, on the hashed netlist
from `make synth-hashed` at commit 223f03c (RTL of bd28ce3), on a machine
shared with other jobs (load average about 20 on 15 cores).

## Synthesis

Per-unit synthesis gives the same totals as the flattened run before it
(LUT4 equivalents 33,219, flip-flops 29,136, DP16KD 120 in the hashed
variant). `make shell-names` shows every shell unit with the same cell names
in both variants. The host block differs (2,473 and 2,507 cells, 1,607 in
common) because it still takes `HASHED`. In a scratch copy, one constant of
the host block's version register was changed and every unit synthesized
again. 1,001 of the host block's 2,473 cell names changed and no other unit
changed (`flow/shell_names.py ... --changed u_host`, exit 0, and exit 1
without `--changed`).

## Regions and the static placer

The first shell placements held every fabric cell to its region. None of
them finished.

| Run | Held to regions | Result |
|---|---|---|
| 1 | all fabric cells, 13 regions | static placer in "Strict legalising 40842 cells" for more than 13 min, stopped |
| 2 | same, heap placer | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_455$CCU2_COMB0'` |
| 3 | carry chains free, heap placer | same error on `$nextpnr_CCU2C_476$CCU2_COMB0`, a free chain |
| 4 | carry chains free | legalising for more than 10 min, stopped |
| 5 | carry chains and distributed RAM free | legalising for more than 8 min, stopped |
| 6 | lookup rectangle 33 columns wide | legalising for more than 4 min, stopped |
| 7 | two regions only (lookup and the rest) | legalising for more than 12 min, stopped |
| 8 | no region | legalised, placed and routed |
| 9 | LUTs only, chains and distributed RAM free | legalised in the usual time |

Run 9 is the region rule we kept. Its placement left one of 25,797 held cells
(`u_host.updated_port_LUT4_Z_14_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2`, at X68/Y84)
one row outside the host region, and the region check stopped the run before
routing:

```
region host: 1115 inside, 1 outside
RuntimeError: 1 cells outside their regions, 0 locked cells moved
```

The check now moves such a cell to the nearest free and legal site of its
region and reports it.

## Shell placement

Run 9 was repeated with the committed scripts (`make shell`, now with the
repair). The repair moved the same cell from X68/Y84 to X68/Y88, every held
cell was then inside its region, and routing started.

```
region host: 1116 inside, 0 outside
region lookup: 2563 inside, 0 outside
region port5: 2508 inside, 0 outside
region repair: u_host.updated_port_LUT4_Z_14_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2 from X68/Y84/SLICED.K1 to X68/Y88/SLICEB.K1
```

The router was far slower on this placement than on the one without regions
(42,000 iterations in 729 s with 153,335 arcs left, against 123,000 in 235 s
for run 8), so the lock was taken from a second, identical run that stopped
right after the region check and wrote the lock there. Its annealing log is
line for line the same as the routed run's, so the placement is the same. The
routed shell run was stopped after 26 minutes and has no routed timing. Its
estimate after placement was core_clk 63.6 MHz, against 87.7 MHz for run 8 at
the same point.

The lock has 57,436 shell cells in 12 files: the top level (379), `u_ingress`
(28,487), `u_egress` (17,984), `u_sram` (658) and each MAC (1,241).

## Lock checks

| Run | Bound | Result |
|---|---|---|
| hashed variant, committed lock (`make pnr-hashed SEED=1`) | 57,436 of 57,436 | legalised 5,669 cells, then nextpnr aborted in the annealing refinement |
| direct variant, committed lock (`make pnr-direct SEED=1`) | 57,436 of 57,436 | legalised 4,866 cells, then the same abort |
| hashed, lock of run 8 | 57,436 of 57,436 | lookup had no room left in the shell of run 8, global placement stalled at 33 % overlap, stopped |
| hashed, lock of run 8 without `u_sram.lock` | 56,778 of 57,436, `u_sram: 0 of 658` | stopped before placement, exit 125 |

The region check was shown to stop a run on a small two-instance design whose
cells were held to one rectangle and recorded against another (25 cells
outside, exit 125), and on the shell placement above before the repair.

## Routed result without regions (run 8)

Run 8 routed in about 13 minutes. It is the per-unit netlist placed without
regions, the same setting as the second full run, and shows what limits timing
once the floorplan is taken away.

| Clock | Target MHz | MHz | Slack ns |
|---|---|---|---|
| core_clk | 125 | 95.7 | -2.45 |
| lookup_clk | 93.75 | 123.2 | 2.55 |
| reg_clk | 50 | 171.4 | 14.16 |
| rgmii_rxc[0] to [7] | 125 | 130.3 to 155.0 | 0.32 to 1.55 |

```
core_clk: 10.45 ns (7.51 ns routing), slack -2.45 ns, 33 steps
  from u_egress.full_valid_LUT4_A_1_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_TRELLIS_FF_Q (87, 35)
  to   u_ingress.g_port[1].u_port.u_release.orphan_room_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q (64, 69)
```

The worst core_clk path is 33 logic levels from the egress queue's fill state
to the release logic of an ingress port, so placement alone cannot close it.

## Variants on the locked shell

Both variants bound every shell cell and were legalised inside their regions,
and then nextpnr stopped between the first and the fifth iteration of the
annealing refinement that the static placer runs last:

```
Info:   at iteration #1: temp = 0.000000, timing cost = 1237, wirelen = 392940
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

This happened with the shell bound from the pre-place script at locked
strength, again with the sites given as `BEL` attributes, again with the lock
and no region at all, with the carry chains and distributed RAM of the shell
left unbound, and with `--parallel-refine`, which the static placer ignores.
The shell placement, where nothing is bound, passed the same refinement.

## Cause of the refinement abort

The packer pairs a flip-flop with the LUT that drives its DI (13,771 pairs in
the direct variant) and every placer moves the pair as one cluster. A pair can
cross the lock boundary. Sixteen `u_sram` flip-flops register `rd_req`
straight from the lookup engine, whose LUTs drive them, so each of them is the
locked half of a cluster whose other half is free. The HeAP placer showed this
directly: it placed the variant but carried the locked flip-flops along, and the
lock check stopped it.

```
region lookup: 1787 inside, 0 outside
moved: u_sram.read_tag_TRELLIS_FF_Q_1_DI_LUT4_Z_B_TRELLIS_FF_Q at X58/Y40/SLICEA.FF1, locked to X62/Y37/SLICEA.FF0
RuntimeError: 0 cells outside their regions, 16 locked cells moved
```

The static placer keeps the bound half in place, and we take it that its
refinement then moves the cluster onto a site that the bound half still holds,
which is the assertion in `bindBel`. The exact move was not traced (a run with
`--debug-placer` left no usable log), but the abort is gone once the pairs are
held, in both placers.

The pre-place script now gives the free half of every such pair the other site
of the same slice half (`SLICEA.K0` beside `SLICEA.FF0`) as a `BEL` attribute
and leaves it out of the region rule. Both halves are then bound and the
cluster never moves. The script stops before placement when that site is taken
by another shell cell or the free half is in a carry chain or distributed RAM,
and the pre-route check also fails if a held pair half is off its site. The
lock is now written by the pre-route check once the placement has passed, so
it does not wait for routing.

| Run (direct netlist of the old lock, seed 1) | Result |
|---|---|
| static, locked strength from the pre-place script | refinement abort |
| static, `BEL` attributes | refinement abort |
| static, `BEL` attributes, no regions | refinement abort |
| static, shell chains and distributed RAM unbound | refinement abort |
| static, `--parallel-refine` | refinement abort (option ignored) |
| SA placer | annealing still running at iteration 60 after 3 min, stopped |
| HeAP | placed in 73 s, 16 locked flip-flops moved, stopped by the lock check |
| HeAP, `--parallel-refine` | refinement on 8 threads, stopped unchecked |
| static, pair halves held | 16 pair halves held, legalised 4,850 cells, refinement passed, 0 locked cells moved, 150,543 of 171,134 arcs left after 573 s of routing, stopped |
| HeAP, pair halves held | refinement passed, routing started, stopped |

Both new checks were seen to fail. A copy of the old lock with one
`u_sram` LUT moved onto `X62/Y37/SLICEA.K0` stopped the run before placement
(exit 125, `1 LUT and flip-flop pairs cross the lock boundary and cannot be
held (first: u_lookup.sram_rd_LUT4_Z_12 beside
u_sram.read_tag_TRELLIS_FF_Q_1_DI_LUT4_Z_B_TRELLIS_FF_Q at
X62/Y37/SLICEA.FF0)`), and a pre-route wrapper that altered one recorded pair
site before the check made it report `1 locked cells moved` (exit 125).

## Shell on the current RTL

`make shell` was run on the RTL of 6244901, where the host block is a shell
unit, with the flow scripts of d8e4e74 (the pair holding acts only when a lock
is read). The static placer took 11.5 minutes from the start of the run to the written
lock, 402 s of it in the annealing refinement. The region check moved six held
cells back into their regions (three of `u_host`, three of ingress port 7) and
no locked cell moved.

```
region host: 1223 inside, 0 outside
region lookup: 2626 inside, 0 outside
repaired: u_host.mac_low[5]_TRELLIS_FF_Q_CE_LUT4_Z from X76/Y84/SLICEC.K1 to X76/Y88/SLICEC.K1
locked cells moved: 0
```

The lock has 64,405 shell cells in 13 files: the top level (379), `u_ingress`
(28,862), `u_egress` (19,427), `u_host` (3,303), `u_sram` (682) and each MAC
(1,469). Its estimate before routing was core_clk 65.5 MHz, lookup_clk 118.8
MHz and every receive clock above 145 MHz.

## Variants and unit replacement on the new lock

Both variants were run with `make pnr-direct SEED=1` and `make pnr-hashed
SEED=1` at commit 74d16ac, and `make replace-unit UNIT=u_host` on the same
netlist and lock with no RTL change. All three bound every shell cell they had
to bind, passed the static placer's refinement, and passed the region and lock
checks with no locked cell moved.

| Run | Bound | Pair halves held | Cells legalised | Refinement | Start to routing |
|---|---|---|---|---|---|
| direct | 64,405 of 64,405 | 16 | 2,893 | 2 iterations, 7.5 s | 3 min 15 s |
| hashed | 64,405 of 64,405 | 36 | 3,697 | 7 iterations, 18.2 s | 3 min 52 s |
| replace `u_host` (hashed) | 61,102 of 61,102 | 36 | 6,344 | 2 iterations, 8.0 s | 4 min 3 s |

The replacement placed `u_host` again inside the host region and wrote a new
`u_host.lock` of 3,303 cells, 3,240 of them on new sites. That lock was not
committed, so the variants above and the committed lock stay consistent.

The estimates before routing were the same in both variants for the shell
clocks (core_clk 60.6 MHz, reg_clk 166.6 MHz, every receive clock from 145.6 to
173.9 MHz). lookup_clk was estimated at 127.7 MHz (direct) and 121.5 MHz
(hashed), against 93.75 MHz.

The router is now the limit. router1 slows as it goes, from 17 to 26 s per
1,000 iterations at the start to 60 to 120 s after half an hour, with about a
quarter of each batch ripped up. Run 8 without regions routed 123,000
iterations in 235 s. Every run below was stopped by hand.

| Run | Arcs | Routing time | Arcs left | Last 1,000 iterations |
|---|---|---|---|---|
| direct | 182,446 | 2,004 s | 141,676 | 120.9 s |
| hashed | 186,244 | 1,942 s | 145,506 | 60.8 s |
| replace `u_host` | 186,505 | 1,217 s | 150,430 | 87.5 s |
| shell (`make shell`) | 186,256 | 651 s | 158,721 | 21.1 s |

router2 (`--router router2 --threads 2`) stopped at the start of its main loop
on the direct variant of the new lock, as it had on the old one:

```
ERROR: Failed to route arc 97.0 of net '$PACKER_GND_NET', from X65/Y66/F0_SLICE to X52/Y38/DI0_SLICE.
```

No variant has been routed on the locked shell, so there are still no routed
clock figures, and the hold check, the crossing check, `ecppack` and `make
full` have not been run on a locked design. The slow routing comes with the
regions, since the shell placement routed just as slowly before any lock was
read. The lock itself shows two likely causes, counted per tile from the
committed lock files:

| Region | Tiles with shell cells | Shell LUTs | Shell flip-flops | Tiles with all 8 LUTs used |
|---|---|---|---|---|
| port1 | 459 | 3,226 | 2,030 | 301 |
| port5 | 721 | 3,837 | 2,525 | 232 |
| lookup | 154 | 46 | 643 | 5 |
| no region (X 45 to 49, 77 to 81) | 169 | 162 | 688 | 17 |

- The held LUTs sit at 5.3 to 7.0 per used tile in the port regions, and port1
  is the densest, with two thirds of its used tiles full.
- Flip-flops, carry chains and distributed RAM are not held, so 689 shell cells
  are locked inside the lookup rectangle (578 of `u_ingress`, 59 of `u_sram`,
  52 of `u_egress`, 1 of `u_host`) and 850 in the columns that should stay
  empty. Each variant has to place its lookup engine around them.

Holding the shell out of the lookup rectangle needs flip-flops held as well,
which the static placer could not legalise (runs 1 to 7), so it was not tried
again here.
