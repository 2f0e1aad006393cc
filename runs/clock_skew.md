# Clock skew on the routed runs

nextpnr-ecp5 gives every global clock network zero delay in its timing, so its hold result for registers on one global clock assumes no skew, and two interface budgets took the skew as 0 (SRAM capture) or 0.2 ns* (RGMII transmit). `flow/clock_skew.py` now computes the skew from the routed clock nets themselves. It loads a run's `routed.json` into nextpnr-ecp5 0.11.1 with `--no-pack --no-place --no-route --run`, which restores the placement and routing from the BEL and ROUTING attributes, and walks each clock net's bound wires from every clock pin back to the driver with `getPipSrcWire` and `getPipDelay`. The early arrival sums the least pip delays and the late arrival the largest. The Python API has no `getWireDelay`; on every clock route through the fabric the pip sum equals the router's own figure (`getNetinfoRouteDelay`), so wires carry no delay of their own there. The shortest same-clock path to every hold check comes from the SDF that nextpnr writes for the same routed design (least delays, largest hold times).

The check was run at c968522 on the eight runs of `make full` at 56840cc (placement of e2efbbc, the folders `build/pnr_{direct,hashed}_s{1,2,3,4}` of that run), read in place:

```
python3 flow/clock_skew.py --interfaces --work build/full_skew/work --sdf-work build/full_skew/sdf <run>
```

It takes about 70 s per run, of which 30 s load the design for the walk and 30 s write the SDF (shared with `flow/crossings.py` inside `make full`). It failed on all eight runs.

## core_clk and lookup_clk have no route

In every one of the eight runs the global nets `$glbnet$core_clk` and `$glbnet$lookup_clk` carry an empty ROUTING attribute, and the check reports every one of their clock pins as unrouted:

```
FAIL core_clk: 29870 clock pins without a routed clock (DP16KD 224, IOLOGIC 48, SIOLOGIC 59, TRELLIS_COMB 3276, TRELLIS_FF 26263)
FAIL lookup_clk: 1339 clock pins without a routed clock (DP16KD 16, TRELLIS_COMB 96, TRELLIS_FF 1227)
```

(29,990 and 1,555 in the hashed runs). This is not an artefact of the routed JSON. The log of each run lists "routing clock net ... using global" for the eight receive clocks and reg_clk only (globals 0 to 8), and router1 leaves nets marked global to the global router. The bitstream configuration (`enping.config`) of every run holds 704 branch arcs of globals 0 to 8 and none of globals 9 to 15. In direct seed 1, 6,520 logic tiles hold only core_clk or lookup_clk flip-flops, and none of them has a clock arc at all. The bitstreams of these runs therefore leave the datapath, the SRAM controller and the lookup engine without a clock, and the timing that nextpnr reported for core_clk and lookup_clk rests on data routes alone.

We looked for the cause without placing or routing the design again. Loaded from the routed JSON of direct seed 1 with `--no-pack --no-place` and routed again, nextpnr skips the same two nets. With the 16 block RAM clock pins disconnected from `$glbnet$lookup_clk` in a `--pre-route` script, the global router routes lookup_clk on global 9. With any one of those pins left connected, or with the flip-flop or distributed RAM clock pins removed instead, it skips the net again. A block RAM clock pin reaches its tile's branch wires two pips up, and small probes with block RAM on a global clock (the EBR on a pad clock, and on core_clk behind the engine's own PLL settings) were routed normally, so the trigger in the full design was not found. The fix belongs in the place and route flow and needs a full run, which this task did not make.

## Per-clock figures

All eight runs give the same skew for every routed clock. The arrivals run from the clock's root pin (pad or PLL output) through the DCCA.

| Clock | Clock pins | Skew, pips | Shortest path | Hold | Margin, any pairing | Margin, by pair |
|---|---|---|---|---|---|---|
| core_clk | 29,870 / 29,990 | not routed | 0.530 ns | 0.267 ns | - | - |
| lookup_clk | 1,339 / 1,555 | not routed | 0.590 to 0.631 ns | 0.231 to 0.272 ns | - | - |
| reg_clk | 451 | 0.010 ns | 0.590 ns | 0.231 ns | 0.049 ns | 0.049 ns |
| rgmii_rxc[0..5] | 306 | 0.060 ns | 0.590 ns | 0.231 ns | -0.001 ns | 0.049 ns |
| rgmii_rxc[6], [7] | 306 | 0.060 ns | 0.590 to 0.592 ns | 0.231 ns | -0.001 to 0.001 ns | 0.049 to 0.051 ns |

The margin is the shortest path less the hold time, the pip skew and 0.30 ns* for the global wires. "By pair" starts each launch at its own early clock arrival and holds each capture to its own late one, and still takes the 0.30 ns* for any pair. The shortest path is a flip-flop output into the M input of the next (0.329 ns clock to output and 0.261 ns of routing), for example

```
rgmii_rxc[0] shortest: 0.329 clock to output + 0.261 routing + 0.000 logic,
  g_port[0].u_mac.rx_fifo.sync_rd_ptr.meta_TRELLIS_FF_Q_4/Q -> g_port[0].u_mac.rx_fifo.sync_rd_up.meta_..._TRELLIS_FF_Q/M
rgmii_rxc[0] by pair: launch clock 0.574 + 0.590 data, capture clock 0.584 + hold 0.231, one branch wire
```

The receive clocks miss the conservative bound by 1 ps on all eight runs (rgmii_rxc[6] and [7] on six and three of them). Their 0.060 ns pip skew comes from the write clocks of the receive FIFO's distributed RAM, which arrive 0.05 ns before the flip-flop clocks. By pair every routed clock keeps 0.049 ns, and the pairs that set it share one branch wire, whose wires are common to both registers. The failing paths are listed here and not changed, because the margin rests on the assumed 0.30 ns.

A diagnostic route of the direct seed 1 placement with the 240 block RAM clock pins of core_clk and lookup_clk disconnected (the route of core_clk and lookup_clk that the global router gives when it does not skip them) gives:

| Clock | Clock pins | Skew, pips | Shortest path | Hold | Margin, any pairing | Margin, by pair |
|---|---|---|---|---|---|---|
| core_clk | 29,646 | 0.060 ns | 0.530 ns | 0.267 ns | -0.097 ns | 0.003 ns |
| lookup_clk | 1,323 | 0.060 ns | 0.590 ns | 0.231 ns | -0.001 ns | 0.049 ns |

The shortest core_clk path is an event counter's code flip-flop into the write address of its distributed RAM (`u_egress.g_port[2].u_events.counters.0.12$DPRAM_COMB3/WAD2`, hold 0.267 ns), whose write clock arrives 0.04 ns before the flip-flop clock. Once core_clk is routed, this path will fail the conservative bound by about 0.1 ns and pass by pair by 3 ps, with the same assumed 0.30 ns.

## SRAM capture and RGMII transmit

No routed figure could be read from the eight runs, since core_clk has no route there. In the diagnostic route and in the skew probe of `make flow-checks` (all 48 transmit registers, `sram_clk` and two DQ registers on the engine's own pins), every path to an I/O register crosses the same kinds of pip, and the database gives:

```
SRAM capture on core_clk: c_out - c_in from 0.000 ns (DQ0) to 0.000 ns (DQ0) over 36 DQ registers, database figures only
RGMII transmit on core_clk: clock spread over each port's output registers in ns, database figures only: 0 0.000, 1 0.000, ... 7 0.000
```

The interface document now carries the pip figure (0) and the global wires as assumed figures: 0.30 ns* between `sram_clk` (west end of the top edge) and the DQ registers (middle to east end, both upper quadrants), which takes the SRAM hold margin from 0.35 to 0.05 ns and the setup margin from 3.65 to 3.35 ns, and the 0.2 ns* of the RGMII budget for the six registers of one port, which sit in one quadrant on one spine within six rows.

## What the database lacks and what was assumed

- Every global pip (DCCA feed, quadrant clock, spine, tap, tile clock and I/O clock muxes) has 0.050 ns in nextpnr's chip database for its least and largest delay, and the Trellis speed 8 interconnect table has no class for any of them. The slice clock muxes have 0.024 to 0.034 ns. No pip on a clock route has a zero delay.
- The spine and branch wires have no delay. The routing graph also joins a tile's branch wire to its tap, a tap's spine wire to the spine's root and a spine's root to its quadrant clock by no pip (694 branch, 145 spine and 14 quadrant joins in direct seed 1), so the walk crosses them by the tap, spine and quadrant tables of the Trellis database (`ECP5/LFE5U-85F/globals.json`) at zero delay.
- The DCCA has no delay (0 in the SDF), which cancels because every clock pin of a clock lies behind the same DCCA. The I/O register data inputs have 0.100 ns setup and 0 hold in nextpnr's SDF and no figure in the Trellis database.
- The distributed RAM write-clock-to-output (0.706 ns least) and I/O register clock-to-output (0.281 ns) arcs are missing from the SDF and are taken from the Trellis database.
- The skew of the global wires is assumed at 0.30 ns* for any two registers of one clock. The ECP5 and ECP5-5G Family Data Sheet is not on this machine, so the figure is not taken from it. It was fixed before any margin was computed and must be replaced by the data sheet's primary clock skew.

## The check failing on bad inputs

`make flow-checks` runs nine cases of `flow/clock_skew.py` in 15 s. The skew probe passes with its interface figures, and each of these fails:

| Input | Result |
|---|---|
| crossing probe, clk_a on fabric routing, pip skew 0.422 ns | `FAIL clk_a: hold margin -0.059 ns with the clock skew` |
| skew probe with `--network-skew-ns 0.4` | `FAIL clk: hold margin -0.075 ns with the clock skew` |
| skew probe with the global net's ROUTING emptied, as in the runs above | 99 clock pins without a routed clock, no SRAM figure |
| skew probe with the spine root wires cut from ROUTING | wire not routed and crosses no known gap |
| carry probe with `--interfaces` | no transmit registers on one clock |
| odd line in the SDF, routed JSON cut in half, empty run folder | UNKNOWN, exit 1 |

## Not done

- `make full` was not run, and no place and route of the whole design was made. The diagnostic route reloaded the placement of direct seed 1 and routed only what its script changed.
- The block RAM clock pins of core_clk and lookup_clk are not in the diagnostic figures.
- The cause of the skipped global nets was not found.
