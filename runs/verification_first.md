# Line coverage, rates, four-state run and netlist smoke test, first runs

All runs below used the RTL of commit bd28ce3, which the commits that added
these flows leave unchanged. They ran on the shared 15-core machine at load
averages of 15 to 45, so wall times are only a guide.

## Line coverage

`make coverage` builds both variants with `--coverage-line`, runs every CI
case, merges the two variants with `verilator_coverage` and counts the RTL
lines that carry a coverage point. Verilator counts procedural lines only, so
continuous assignments and instance lists are not in the figure, and five
files of that kind and the packages carry no point at all.

The first run (working tree of c5e60f2, 54 case runs) gave 97.2 % (1731 of
1780 lines). The largest gap was the MDIO master at 46.2 %, because no case
sent an MDIO frame, followed by the interrupt enable and clear, port status
and lookup status reads of the host block. The case `host_registers` was
added for these. The second run (fa7f146, 56 case runs, 13 min) gave:

| File | Lines | Hit | Cover |
|---|---|---|---|
| rtl/egress/egress_event_counters.sv | 49 | 45 | 91.8 % |
| rtl/mac/mac_rx.sv | 65 | 61 | 93.8 % |
| rtl/ingress/ingress_parser.sv | 129 | 125 | 96.9 % |
| rtl/ingress/ingress_release.sv | 142 | 139 | 97.9 % |
| rtl/egress/egress_port.sv | 158 | 156 | 98.7 % |
| rtl/host/host_block.sv | 185 | 184 | 99.5 % |
| 24 other files | 1052 | 1052 | 100 % |
| total | 1780 | 1762 | 99.0 % |

The 18 lines left are these.

| Lines | Why no case reaches them |
|---|---|
| egress_event_counters.sv 39-42 | `source_code` is called from an unrolled loop with a constant index, so Verilator folds the case arms and never executes them |
| mac_rx.sv 117-121 | the MAC cuts a frame only when its consumer stalls for more than 17 beats, which no case provokes (listed as a known issue) |
| ingress_release.sv 301-303 | an event from the orphan queue at the moment the release loads a frame; no case fills that queue |
| ingress_parser.sv 187-188, 196-197 | a network frame dropped as INGRESS_OVERFLOW because the request queue or the buffer is full; no case overloads one port's lookups (the 17th-frame case in the known issues) |
| egress_port.sv 201 | the fixed IPv6 EtherType selector, which no rewrite entry of any case uses |
| egress_port.sv 361 | the default arm of a complete state case |
| host_block.sv 267 | the write-lost flag, set only when a core_clk reset lands on a raised SRAM word write |

The bar was shown to fail three ways. Raised to 98 % on the first run's data,
the report gave 97.2 % below 98 % and exited 1. An info file with every hit count set to zero gave 0.0 % and exit
1, and one extra line that is not lcov syntax gave "cannot parse line" and
exit 1.

## Full-length rates

The three new cases come from `model/cases_full.py`, each in both variants.

- `full_line_rate_labels` sends 64-byte frames with three-label stacks back
  to back on all eight ports for 1.34 ms (2000 frames a port), each port
  terminating to its neighbour, while the host writes 160 SRAM words at the
  SPI maximum.
- `full_line_rate_imposed` sends the same labeled frames on ports 0 to 3 and
  64-byte customer frames on attachment ports 4 to 7 with 24-byte gaps, so
  that the imposed 76-byte frames leave ports 0 to 3 back to back.
- `full_bus_worst` sends 1533-byte frames with three-label stacks back to
  back on all eight ports at +100 ppm, 100 a port.

`tb/top/rate_meter.sv` counts frames and bytes at the RGMII pins and SRAM
reads at the SRAM pins from traffic start, and `tb/top/check_rates.py` holds
every line to 99.9 % of line rate. Run with `tb/top/run_cases.sh --variant
both --jobs 4` on these cases and `full_max_length`, then `python3
tb/top/check_rates.py tests/cases/full_*` (commit 379df90). All eight runs
passed the scoreboard and met their rates.

| Case | Variant | Rx total | Tx total | Lowest tx line | SRAM reads | Bus | Peak contexts |
|---|---|---|---|---|---|---|---|
| full_line_rate_labels | direct | 11.9048 Mpps | 11.9007 Mpps | 99.999 % | 35.72 M/s | 76.20 % | 8 |
| full_line_rate_labels | hashed | 11.9048 Mpps | 11.9007 Mpps | 99.999 % | 71.43 M/s | 76.20 % | 8 |
| full_line_rate_imposed | direct | 10.4167 Mpps | 10.4142 Mpps | 99.980 % | 17.86 M/s | 66.69 % | 4 |
| full_line_rate_imposed | hashed | 10.4167 Mpps | 10.4147 Mpps | 99.976 % | 35.72 M/s | 66.69 % | 4 |
| full_bus_worst | direct | 0.6440 Mpps | 0.6385 Mpps | - | 1.95 M/s | 98.93 % | 8 |
| full_bus_worst | hashed | 0.6440 Mpps | 0.6385 Mpps | - | 3.90 M/s | 98.93 % | 8 |
| full_max_length | direct | 0.6440 Mpps | 0.6344 Mpps | - | 0.33 M/s | 98.92 % | 4 |
| full_max_length | hashed | 0.6440 Mpps | 0.6344 Mpps | - | 0.65 M/s | 98.92 % | 4 |

The transmit totals of the maximum-frame runs are lower only because a port
can wait 10.75 us for the bus, which moves the last frame out of a 1.24 ms
window. Their bus was busy for 1242.14 us (`full_bus_worst`) and 1238.94 us
(`full_max_length`) against 1242.18 us of receive, so it kept pace. REG_SRAM_READS read
exactly 96,000 in `full_line_rate_labels_hashed`, and the SRAM model saw
96,000 reads and 160 writes.

```
MEETS full_line_rate_labels hashed: rx 16000 frames 11.9048 Mpps, tx 16000 frames 11.9007 Mpps,
  lowest rx line 100.000 %, lowest tx line 99.999 %, SRAM reads 71.43 M/s, bus 76.20 % over
  1343.84 us against 1343.90 us of receive
rates: 8 of 8 case runs meet their targets
```

The rate check was shown to fail on a copy of two results. With port 3's
transmit line edited down to 99.50 % and the read rate to 70.90 M/s it
reported both misses, with the rates file of the other case removed it
reported that file missing, and it exited 1.

`make tb-full` at commit a159f02 then ran all five full-length cases in both
variants in 10 min 21 s: 10 of 10 passed with no known miss, the rates were
the same to the last digit, and `full_rx_clock_ppm` passed in both variants
(274 s and 249 s, latency at most 865 ns).

## Four-state run

`tb/fourstate/run.sh direct hashed` passes on both variants: 23,879 samples
of every control output from the end of reset at 1.05 us to 80.65 us, with no
unknown value. Each variant takes about 10 s in Yosys, 30 s in Icarus'
compiler and one to three minutes of simulation.

The first attempts failed for two reasons, both in the run itself.

- A reset that falls at time 0 is missed by Icarus processes that start
  later, so async-reset registers stayed unknown until their first clock
  edge and the unknowns spread through the register handshake. The PLL model
  now lowers LOCK 1 ns after time 0, and the testbench holds RESET# unknown
  until 2 ns.
- With Yosys `proc` the processes became multiplexers, which merge unknown
  inputs where the RTL takes one branch. Without `proc` they stay processes.

An unwritten event counter still reads unknown on MISO (32 bits in the
run), because the counter memories rely on the configuration for their zero
start and the RTL gives them no initial value. This is read data, not a
control output, so it is printed and does not fail the run.

The check was shown to fail on a scratch copy of the RTL in which the reset
value of `phy_control` in `host_block.sv` was deleted: 5,478 unknown samples
of `phy_reset_n` from the end of reset until the host first wrote
PHY_CONTROL, and exit 1.

## Netlist smoke test

`make netlist-smoke` writes each variant's `synth_ecp5` netlist back as
Verilog and runs `smoke_short` on it in Verilator with the Yosys ECP5 cell
models and our models of EHXPLLL, IDDRX1F, ODDRX1F and DP16KD. Both variants
pass at commit 042a3d9 with the synthesis of bd28ce3.

| Variant | Result | Frames | Latency max, mean | RTL latency max, mean | Build | Run |
|---|---|---|---|---|---|---|
| direct | pass | 6 of 6, every counter exact | 706 ns, 536.7 ns | 702 ns, 532.7 ns | 12 min 24 s | 47 s |
| hashed | pass | 6 of 6, every counter exact | 714 ns, 539.3 ns | 710 ns, 535.3 ns | 12 min 36 s | 49 s |

`make netlist-smoke` at dffd0f9 rebuilt both variants and passed them again
in 15 min 49 s in all, at a load average of about 7.

The latency is 4 ns above the RTL run because the PLL model starts its clocks
at lock rather than at time 0, which shifts the core_clk phase against the
receive clocks.

Two attempts failed first, and both failures were in the flow.

- The wrapper read the domain resets from `core_rst_n` and its kind. In the
  synthesis JSON these names sit on dead wires, because the nets that carry
  the synchronizer outputs were given generated names, so the testbench saw
  the domains in reset for ever. The wrapper now takes core_clk, the PLL lock
  and each port's receive reset from the netlist, names that stay driven, and
  counts the domain resets as released 1 us after the board reset and lock.
- Yosys installs DP16KD only as a black box, so every block RAM read zero.
  The run failed as a smoke test should: port 0 counted 1 RX_OK and 1
  OUT_OF_RANGE where the model predicts 3 RX_OK and 3 TX_OK, and no frame
  left. The DP16KD model in `tb/netlist/ecp5_models.v` covers the two shapes
  Yosys maps to and stops the run on any other setting.

Not checked on the netlist: the domain reset cases, the report figures that
need internal probes (bus beats, contexts, read count), and timing, because
the cell models carry no delays.

## CI time

The fault stage used to run every case of both variants a third time, for
the unmodified design, beside the tb-direct and tb-hashed stages that run
the same case folders on the same tree. Within `make ci` it now judges the
unmodified RTL from those two stages' logs instead. It starts its faults at
once, waits for both stages to finish, and fails if any case of its own list
did not pass there. Run alone (`make mutants`) it still runs the baseline
itself. The judging was shown to fail on fake stage logs: a failed case, a
missing case and a missing stage status each made the baseline fail.

`.ci/run` on a fresh clone of 042a3d9, with an empty HOME, at load averages
of 30 to 46 from other work on the machine, took 13 min 27 s.

| Stage | Result | Seconds |
|---|---|---|
| lint | pass | 10 |
| model-test | FAIL | 140 |
| cases-check | pass | 130 |
| pins | pass | 1 |
| tb-direct | pass (28 of 28) | 597 |
| tb-hashed | pass (30 of 30) | 622 |
| pack-direct | pass | 769 |
| pack-hashed | pass | 769 |
| mutants | pass | 807 |
| fourstate | pass | 804 |

```
unmodified-constraints: passes every check passed
fault   1 rtl         rtl/mac/mac_rx.sv:43 and-to-or: caught 0 passed, 4 failed
fault   2 rtl         rtl/egress/egress_block.sv:108 zero-to-one: missed (listed as equivalent) every check passed
fault   3 rtl         rtl/sram/sram_ctrl.sv:94 one-to-zero: caught 0 passed, 4 failed
fault   4 constraints constraints/enping.lpf:346 swap-iotype: caught check_pins: FAIL, 1 errors
fault   5 rtl         rtl/ingress/ingress_release.sv:205 zero-to-one: caught 23 passed, 1 failed
unmodified-rtl (testbench stages in build/ci): passes 58 case runs of the testbench stages passed
faults: 4 passed, 0 failed
```

model-test fails on `test_host.RegisterTest.test_entry_writes`, which still
expects a port configuration without the PORT_MAC_COMMIT write that bd28ce3
added. The four-state stage ran its two variants one after the other and
took as long as the fault stage, so the variants now run side by side. The
run was not repeated at the load of 60 to 78 under which the earlier record
took 20 minutes.

## Other findings

- Synthesis warns 16 times, in both variants, that
  `u_ingress.g_port[N].req_taken` is used but has no driver. In
  `rtl/ingress/ingress_block.sv` the port instances inside the `g_port` loop
  connect `req_taken` before the module declares it further down, so
  `read_slang` makes an implicit net in each loop scope, and the synthesis
  JSON carries `x` on it. Verilator resolves the later declaration, so the
  RTL runs and the netlist can differ where `ingress_port` clears its
  request offer. The six frames of the netlist smoke test did not show a
  difference.
- In the synthesized netlist several RTL names (`core_rst_n`,
  `lookup_rst_n`, `reg_rst_n` and their copies in the units) sit on wires
  that nothing drives, while the real nets carry generated names. Anything
  that probes the netlist by RTL name must check that the name is driven.
