# Place and route, thirteenth pass: the SRAM DQ enable in the I/O logic

The DQ output enable came from one fabric flop through a fan-out route and an
inverter LUT per pin, and every new layout laid that route anew. At e5e89c9
t_oe reached 7.98 ns against the 7.5 ns after which the SRAM may drive DQ for
a read that follows a write (design review R86, R96). Each DQ bit now has a
pin cell with its output, enable and input registers in the I/O logic, the
enable being the tristate register that nextpnr packs from an OFS1P3BX. The
SRAM controller alone was placed again on the lock at 9c4cba0
(`runs/replace_sram_dq.md`); every other shell unit, the floorplan and the
region files are unchanged.

`flow/shell_names.py --netlist` shows the netlists of `mac_port`,
`ingress_block`, `egress_block` and `host_block`, and both lookup netlists,
from this run the same cell by cell as those of `make full` at e5e89c9;
`sram_ctrl` differs.

## Both variants on the lock: `make full` at fe74643

The first `make full PNR_JOBS=8`, from a clean checkout of 935c2f8 with an
empty build folder, exited 2 after 1,626 s. Every place and route check
passed on all eight runs, but both simulations of the netlist failed to
build:

```
%Error-UNSUPPORTED: build/netlist/direct/enping_netlist.v:693600:6: Unsupported: tristate in top-level IO: 'T'
build/fourstate/enping_rtl_direct.v:118727: error: Unknown module type: OFS1P3BX
```

Yosys's TRELLIS_IO model compares T with z, which Verilator rejects, and the
four-state run had no model of OFS1P3BX or BB. fe74643 adds the three models
to `tb/netlist/ecp5_models.v`. `make full PNR_JOBS=8` from a clean checkout
of fe74643 with an empty build folder then exited 0 after 1,718 s with no
other job beside it. Its eight routed designs are the same byte for byte as
those of 935c2f8. Every clock met its target on all eight runs with no hold
violation, every run bound 65,684 of 65,684 shell cells and moved none, and
the clock skew, crossing, turnaround, path and region checks and `ecppack`
passed on all eight.

| core_clk (MHz, target 125) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, e5e89c9 | 130.17 | 130.21 | 131.18 | 132.98 |
| direct, fe74643 | 130.21 | 130.19 | 131.80 | 133.08 |
| hashed, e5e89c9 | 129.57 | 128.67 | 132.08 | 130.19 |
| hashed, fe74643 | 132.08 | 133.21 | 128.68 | 133.40 |

| Clock (target MHz) | e5e89c9, eight runs | fe74643, eight runs |
|---|---|---|
| lookup_clk (93.75) | 135.69 to 152.77 | 143.51 to 157.16 |
| reg_clk (50) | 158.15 to 172.65 | 160.88 to 171.06 |
| rgmii_rxc, every port (125) | 188.54 to 245.34 | 183.25 to 245.52 |
| hold violations, nextpnr | 0 | 0 |

The worst core_clk path is again the ingress block's shared imposition commit
word into port 4's imposition block RAM:

```
build/pnr_hashed_s3: clock core_clk at 8.000 ns, 79689 endpoints timed
failing endpoints 0, total negative slack 0.000 ns, worst slack 0.229 ns
```

## SRAM turnaround

`flow/turnaround.py` runs on every run of `make full`. On the eight runs of
e5e89c9 it fails seven, and on those of fe74643 it passes all eight with
0.763 ns of tristate register, 0.050 ns of dedicated wire and 2.542 ns of
buffer on every DQ bit.

| t_oe, largest DQ bit (ns, below 7.5) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| direct, e5e89c9 | 7.615 | 7.630 | 7.437 | 7.733 |
| direct, fe74643 | 3.355 | 3.355 | 3.355 | 3.355 |
| hashed, e5e89c9 | 7.747 | 7.850 | 7.978 | 7.693 |
| hashed, fe74643 | 3.355 | 3.355 | 3.355 | 3.355 |

```
full30_build/pnr_hashed_s3: DQ enable from TRELLIS_FF; register and route 2.74 to 5.44 ns, buffer 2.54 ns; t_oe 7.978 ns (sram_dq[35]) against below 7.50 ns: MISSED
build/pnr_hashed_s3: DQ enable from SIOLOGIC IDDRX1_ODDRX1; register 0.76 ns, route 0.05 to 0.05 ns, buffer 2.54 ns; t_oe 3.355 ns (sram_dq[0]) against below 7.50 ns: met
```

## Clock skew and crossings

`flow/clock_skew.py --interfaces` passed on all eight runs, with every margin
by pair positive and the listed misses for any pairing on core_clk
(-0.121 ns), lookup_clk (-0.025 ns) and the receive clocks (-0.001 ns at
worst in every run; e5e89c9 had -0.002 ns on rgmii_rxc[5] in three runs).
core_clk reaches the sram_clk output register and all 36 DQ I/O registers at
the same time in every run. The crossing check passed on all eight runs; the
lists of seed 1 are `crossings_locked_direct_s1.tsv` and
`crossings_locked_hashed_s1.tsv`.

## Sizes, rates and the lookup rectangle

| Figure | e5e89c9 | fe74643 |
|---|---|---|
| hashed LUT4 eq, FF, EBR | 37,702, 30,194, 120 | 37,703, 30,231, 120 |
| direct LUT4 eq, FF, EBR | 36,766, 29,978, 120 | 36,767, 30,015, 120 |
| shell cells bound, none moved | 65,718 | 65,684 |
| line rate, three labels, hashed in / out | 11.9048 / 11.9007 Mpps | 11.9048 / 11.9007 Mpps |
| line rate, three labels and a pair, hashed | 11.9048 / 11.9007 Mpps, 71.43 M reads/s | 11.9048 / 11.9007 Mpps, 71.43 M reads/s |
| imposed side, direct / hashed out | 10.4137 / 10.4141 Mpps | 10.4137 / 10.4141 Mpps |
| lookup overload forwarded, direct / hashed | 11.7178 / 8.9289 Mpps | 11.7178 / 8.9289 Mpps |
| long-frame bus use | 98.93 % | 98.93 % |
| coverage | 99.1 % of 2,346 lines | 99.1 % of 2,349 lines |
| lookup rectangle LUT4 free, hashed | 965 to 1,005 of 4,320 | 1,013 to 1,017 of 4,320 |
| lookup rectangle LUT4 free, direct | 1,831 to 1,853 of 4,320 | 1,841 to 1,853 of 4,320 |
| lookup rectangle EBR free | 1 to 2 of 11 | 1 to 2 of 11 |

The 37 flip-flops added are the 36 tristate registers and `dq_release`. The
shell has 34 cells fewer, because the 36 inverter LUTs before the buffers are
gone and the controller has one flip-flop (`dq_release`) and one LUT more. The
tristate registers are packed into the I/O logic cells the DQ pins already
had. The hashed rectangle keeps 23.4 % of its
LUT4 sites free at the least, against the 30 % it was sized with.

## Pins

Every route was laid anew, so the pin figures of the interface document were
read again from these eight runs (`flow/crossings.py --io`, each run's
`clock_skew.txt` and `turnaround.txt`). Every RGMII and DQ input still reaches
its IDDRX1F over the dedicated 0.05 ns wire and every output leaves its
ODDRX1F over the 0.10 ns wire. Derived figures are now rounded on the side
that shrinks the margin, which alone takes the SRAM setup margin from 3.35 to
3.34 ns.

| Route (ns) | fe74643, eight runs | Budget line it moves |
|---|---|---|
| SCK, CS#, MOSI pad to synchronizer | 2.76-3.05, 2.67-2.83, 2.70-2.84 | MOSI hold 19.7 -> 19.6 ns; MISO margin 20.1 -> 19.9 ns; MISO release 70.4 -> 70.2 ns of 80 |
| MISO register and enable to the buffer | 3.20-3.34, 3.41-3.83 | none |
| MDC, MDIO data, MDIO enable to the pad | 6.81-8.17, 6.88-9.08, 7.80-9.73 | MDIO against MDC 3.3 -> 3.1 ns, setup and hold 216.9 ns |
| MDIO pad to synchronizer, with buffer | 6.3-7.3 | MDIO read margin 61.4 -> 61.7 ns |
| SRAM DQ enable to the buffer | 0.05 (dedicated) | t_oe 3.36 ns against 7.5, in every run |

## Simulations of the same run

- Full-length cases: 14 of 14 runs pass, and 12 of 12 rate runs meet their
  targets.
- Coverage: 99.1 % of 2,349 procedural lines, with the 21 lines without a hit
  listed at e5e89c9.
- Netlist smoke test and four-state run pass in both variants.
- Unit testbenches: 28 of 28 steps on seeds 1 to 3, with
  `egress_tx_drain_rate` judged as a listed miss. The SRAM unit testbench
  watches the pin cells' enables and passes at all three delay corners.

`make model` was not run again: the Murphi models leave out the SRAM
controller's pins, and nothing they model changed after e5e89c9.
