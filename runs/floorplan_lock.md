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
