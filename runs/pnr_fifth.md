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
eight runs side by side, with the full-length cases, coverage and the
four-state run beside them. Direct seed 3 stopped there before placement on a
race of two parallel runs writing the direct netlist's utilization report
(the netlist is now built under a lock, 3a598ba). The netlist smoke test of
that pass then failed on the direct netlist, which read 1 in VERSION bit 0:
the top level had been synthesized once for both variants with the default
`HASHED` (design review R49). After that fix (c5c458b) the hashed netlist was
byte for byte the same, so the four hashed runs stand (their stage stamp still
matches), and the four direct runs were repeated by `make -j4
pnr-run-direct-1 ... pnr-run-direct-4` at c5c458b, followed by the hold,
crossing and path checks and `ecppack` with the commands of `make full`.

Every run bound 65,321 of 65,321 shell cells, moved no locked cell and left no
cell unplaced. The region check moved four flops to their M input in each
direct run and one (the host reset flop) in each hashed run.

| Clock (target MHz) | direct s1 | direct s2 | direct s3 | direct s4 | hashed s1 | hashed s2 | hashed s3 | hashed s4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (125) | 144.15 +1.06 | 139.94 +0.85 | 139.88 +0.85 | 141.18 +0.92 | 140.65 +0.89 | 137.31 +0.72 | 139.14 +0.81 | 144.38 +1.07 |
| lookup_clk (93.75) | 138.01 +3.42 | 137.82 +3.41 | 141.18 +3.58 | 137.01 +3.37 | 133.69 +3.19 | 140.73 +3.56 | 139.39 +3.49 | 133.83 +3.19 |
| reg_clk (50) | 149.03 +13.29 | 152.39 +13.44 | 148.61 +13.27 | 155.30 +13.56 | 152.25 +13.43 | 155.45 +13.57 | 142.61 +12.99 | 144.78 +13.09 |
| rgmii_rxc, worst of 8 (125) | 200.56 +3.01 | 203.87 +3.09 | 195.62 +2.89 | 203.50 +3.09 | 200.60 +3.02 | 195.01 +2.87 | 198.18 +2.95 | 195.66 +2.89 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| routing time | 1,021 s | 972 s | 1,051 s | 922 s | 1,555 s | 1,427 s | 1,510 s | 1,605 s |

Each receive clock on its own, per run, is in `python3 flow/timing_summary.py
build/pnr_*_s*` (all between 195.01 and 247.16 MHz). The committed seed is 1
(`SEEDS` in the Makefile), and every other seed meets as well. The direct runs
of c399117, on the netlist with the wrong VERSION constant, had met every
clock too (core_clk 138.52 to 144.82 MHz).

Placement pictures of seed 1: `placement_hashed_locked.png` and
`placement_direct_locked.png`. The lookup rectangle also holds about 1,100
shell flip-flops and 94 carry cells, because only LUTs are held to regions.

## Checks on the routed runs

- Hold: `flow/hold_check.py` passed every run with 0 violations.
- Crossings: `flow/crossings.py` passed every run. Every path between clocks
  ends in a synchronizer or starts at a held register and is within its
  bound. The lists of seed 1 are `crossings_locked_direct_s1.tsv` and
  `crossings_locked_hashed_s1.tsv`.
- Bitstreams: `ecppack --compress` packed every run.
- Path report: `flow/path_report.py` agreed with nextpnr's worst core_clk path
  in every run and found no failing endpoint. Every worst core_clk path now
  ends in the host block, at the staged source MAC (`chosen_mac_high`, six
  runs) or the descriptor write register (`desc_wr_data`, direct seeds 3 and
  4), at 6.93 to 7.28 ns.
- SRAM and pin figures (`flow/crossings.py --io` on direct seeds 1 and 3 and
  hashed seed 1) are in the interface document's budgets: DQ input route
  0.05 ns, DQ output-enable routes 2.74 to 5.56 ns against the 7.5 ns bound,
  MISO enable 3.05 ns.

## Out of context at c5c458b

`make ooc` (seed 1) and `flow/ooc/run.sh egress_block hashed <seed>`:

| Unit | Result |
|---|---|
| mac_port | 220.31 MHz core_clk, receive clock met |
| lookup_top direct | 196.54 MHz core_clk, 145.01 MHz lookup_clk |
| lookup_top hashed | 190.15 MHz core_clk, 145.12 MHz lookup_clk |
| ingress_block | 166.47 MHz, target 166 |
| sram_ctrl | 226.40 MHz |
| host_block | 181.72 MHz core_clk, 168.18 MHz reg_clk (after its wrapper got `lookup_rst_n`) |
| egress_block | seed 1 and 2: placer did not converge (block RAM overlap), stopped; seed 3: 146.97 MHz, misses 166 |

The egress miss runs from `admit_valid` through the statistics pick into the
per-bank address enables of R47 (5 LUTs, 5.5 ns of routing). In the full
design that unit meets core_clk in every run.

## Simulations beside the runs

- Full-length cases (`make tb-full` within `make full`, RTL of aec9ffb): 5 of
  5 pass in each variant and 8 of 8 case runs meet their rates (11.90 Mpps
  with three labels, 10.42 Mpps imposed, 71.43 M SRAM reads/s hashed, bus
  98.93 % in the long-frame worst case, `full_max_length` and
  `full_rx_clock_ppm`).
- Line coverage (`make coverage`, same pass): 99.0 % of 2,034 procedural
  lines, both variants merged.
- Four-state run (`make fourstate`, same pass): passes in both variants.
- Netlist smoke test (`make netlist-smoke` at c5c458b, after R49):
  `smoke_short` passes on both synthesized netlists. On the first try it did
  not build, because it still probed the flat netlist of before the per-unit
  synthesis and lacked the testbench's MDIO PHY model (fixed in b87d54d).
