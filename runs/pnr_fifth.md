# Fifth place and route: both variants on the locked shell

This is the closure run. The shell was placed once with the committed
floorplan, the host block was placed again after a fix (design review R16),
and both variants were placed and routed on that lock on four seeds. Every
clock met its target in all eight runs, with no hold violation.

## Shell placement and lock

`make shell` placed the hashed variant with the regions of
`flow/floorplan.py` on the RTL of 8e3b6a8 (seed 1) and wrote the lock of
65,295 shell cells in 13 files (99e55f1). The region check moved 39 held
cells back into their regions and no locked cell. That placement also routed
(1,182 s), with every clock met:

| Clock | Target MHz | MHz | Slack ns |
|---|---|---|---|
| core_clk | 125 | 145.73 | +1.14 |
| lookup_clk | 93.75 | 129.17 | +2.92 |
| reg_clk | 50 | 166.25 | +13.98 |
| rgmii_rxc[0] to [7] | 125 | 195.66 to 236.91 | +2.89 to +3.78 |

## Shell fix on the lock (design review R16)

The shell change was the RESET_SEEN register of the host block (R46), with
`lookup_rst_n` connected to the host block at the top level.
`flow/shell_names.py --changed u_host` showed that only the host block's
cell names changed (3,222 to 3,248 cells, 2,505 in common) and that the top
level kept its 41 cells. `make replace-unit UNIT=u_host` then placed the host
block alone, once, with every other shell cell bound:

```
u_egress: 19957 of 19957 bound
u_ingress: 29160 of 29160 bound
u_sram: 687 of 687 bound
shell: 61980 of 61980 bound
free unit u_host: placed in its regions, not locked
locked cells moved: 0
unplaced: u_host.u_lookup_reset_seen.chain_TRELLIS_FF_Q_1 at X66/Y73/SLICEA.FF0
```

The new `u_host.lock` (723606b) holds 3,341 cells, of which 52 kept their old
sites. No other lock file changed (`git diff --stat 99e55f1 723606b --
constraints/shell_lock`).

Three flow faults showed up on the way, each fixed before the runs below:

- The pair rule of `flow/floorplan.py` took a flop tied to a constant for the
  pair half of the packer's constant driver, and counted the old lock of the
  unit being placed again as taken. Two attempts stopped before placement.
- The packer had paired the new host reset flop (its input tied high) with the
  locked constant driver, whose flop site the lock gives to an ingress flop,
  and the static placer left it unplaced without a message. The lock writer
  stopped on it. The region check now binds such a cell to the nearest free
  legal site and lists it.
- The packer can pair a different flop with a LUT in each variant's netlist.
  In the direct variant one locked flop then needed its DI input from a LUT
  in another slice, which cannot be routed (`Failed to find a route for arc 0
  of net u_ingress.g_port[4].u_port.buffer_addr[0]`, both seeds of a trial
  run). The region check now moves every such flop to its M input. The
  replacement run itself stopped in routing on the same fault (the host reset
  flop above, fed from the constant), so its lock was taken from the checked
  placement, which does not depend on routing.

## Both variants on the lock

`make full` at c399117 (RTL of aec9ffb) ran both variants on seeds 1 to 4,
eight runs side by side. Seven ran there. Direct seed 3 stopped before
placement on a race of two parallel runs writing the direct netlist's
utilization report, and was run by `make pnr-direct SEED=3` at 3a598ba after
the netlist was put under a lock (same RTL, lock and scripts), with the hold,
crossing and path checks and `ecppack` run on it by hand with the commands of
`make full`.

Every run bound 65,321 of 65,321 shell cells, moved no locked cell and left no
cell unplaced. The region check moved four flops to their M input in each
direct run and one (the host reset flop) in each hashed run.

| Clock (target MHz) | direct s1 | direct s2 | direct s3 | direct s4 | hashed s1 | hashed s2 | hashed s3 | hashed s4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (125) | 144.82 +1.09 | 138.52 +0.78 | 140.19 +0.87 | 142.92 +1.00 | 140.65 +0.89 | 137.31 +0.72 | 139.14 +0.81 | 144.38 +1.07 |
| lookup_clk (93.75) | 141.76 +3.61 | 150.24 +4.01 | 142.71 +3.66 | 144.72 +3.76 | 133.69 +3.19 | 140.73 +3.56 | 139.39 +3.49 | 133.83 +3.19 |
| reg_clk (50) | 155.01 +13.55 | 148.96 +13.29 | 145.52 +13.13 | 155.40 +13.57 | 152.25 +13.43 | 155.45 +13.57 | 142.61 +12.99 | 144.78 +13.09 |
| rgmii_rxc, worst of 8 (125) | 198.22 +2.95 | 201.37 +3.03 | 195.89 +2.89 | 200.56 +3.01 | 200.60 +3.02 | 195.01 +2.87 | 198.18 +2.95 | 195.66 +2.89 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| routing time | 1,197 s | 1,255 s | 1,177 s | 1,228 s | 1,555 s | 1,427 s | 1,510 s | 1,605 s |

Each receive clock on its own, per run, is in `python3 flow/timing_summary.py
build/pnr_*_s*` (all between 195.01 and 256.15 MHz). The committed seed is 1
(`SEEDS` in the Makefile), and every other seed meets as well.

Placement pictures of seed 1: `placement_hashed_locked.png` and
`placement_direct_locked.png`. The lookup rectangle also holds about 1,100
shell flip-flops and 94 carry cells, because only LUTs are held to regions.
