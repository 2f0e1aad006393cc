# Top-level testbench against the RTL, first runs

We switched `tb/top/run_cases.sh` from the loopback stub to the RTL and ran every case of `tests/cases/` except `full_*` and `selftest` on both variants. Verilator 5.046 built each variant in one to three minutes. The runs used the working tree of the day, which held uncommitted changes in `rtl/ingress/` and `rtl/egress/` from the timing rework, on the shared 15-core machine with other jobs running.

## First run

The first run gave 40 passes and 12 failures out of 52 case runs.

```
FAIL cuckoo_move_live_hashed hashed (134 s): tx_4: unexpected frame of 64 bytes 0200c000400202005e1000040800...
FAIL imposition_rewrite direct (64 s): tx_0: unexpected frame of 76 bytes 0200c000001402005e1000008847a11112...
FAIL retarget_fence_hashed hashed (85 s): host: ...host.txt line 504: sum 73536 of 601d=36768 6021=36768 outside 53080 to 53080
FAIL rx_clock_stop_even hashed (116 s): tx_2: unexpected frame of 208 bytes 0200c000201402005e100002884707001240...
FAIL sram_writes_line_rate_hashed hashed (106 s): host: ...host.txt line 743: read 0008 gave 00000000, expected 00000020
```

Five direct runs stopped at their first `RANGE` line, because that build was made before the testbench read `RANGE` lines. Their hashed runs show the failures behind them.

## Causes and fixes

- **SRAM_DONE wrapped back to zero (RTL).** The host block adds the advance of a 4-bit gray count of completed words to the 32-bit register. The difference was cast straight to 32 bits, so after the count wrapped the register went down by 15 instead of up by 1, and 32 words read as 0. The difference is now taken in four bits (`rtl/host/host_block.sv`). The host unit testbench now writes 17 words and reads SRAM_DONE. With the old line it read 1 instead of 17.
- **Frames from different ports could not be told apart (model).** `cuckoo_move_live` and `retarget_fence` gave the frames of every ingress port the same payload seed, so ports sending the same label produced identical bytes on one egress port. The scoreboard matches on bytes, so it could assign a frame to the wrong ingress port and then report a false order error. The seeds now include the port, and the generator refuses any case in which two ingress ports send identical bytes to one egress port.
- **Egress ports 4 and 7 were oversubscribed (model).** In `cuckoo_move_live` all moved labels terminate on ports 4 and 7, and eight ports sending 64-byte frames with 40-byte gaps offered those two ports about twice their line rate. The RTL counted 180 and 120 EGRESS_FULL drops, which the model did not expect. The rounds are now spaced so that no egress port runs above 90 % of line rate.
- **Tunnel byte sums ignored the latch (model).** A bytes word returns the latch that the packets word of the same counter loads. A `RANGE` over `601d` and `6021` therefore read the bytes of tunnel 2056 twice. A sum of byte counters now reads packets and bytes of each counter in turn, and the bound includes the packets, which a separate exact sum already fixes.
- **The PHY model shifted the timeline after a clock stop (testbench).** The PHY resumed after a stop with the next frame and its full gap, so every later frame came about 20 us later than the case says. The second stop in `rx_clock_stop_*` then cut frames that the model had placed before it, and frames it expected were lost. Byte times now keep passing during a stop, as the case format requires, and a frame that meets a stop is cut and idles to its end.

## Final run

Both variants were run side by side, each with 15 jobs, as the CI testbench stage does. The wall time includes the build and depends on the other jobs on the machine (load average 30 to 45 in the final run), so the CPU time of the cases is the better figure.

| Variant | Runs | First run | Final run | Wall time | Case CPU time |
|---|---|---|---|---|---|
| direct | 25 | 18 pass, 7 fail | 24 pass, 1 fail | 8 min 6 s | 725 s |
| hashed | 27 | 22 pass, 5 fail | 26 pass, 1 fail | 8 min 14 s | 803 s |

The longest cases in CPU time are `sram_writes_line_rate_hashed` (50 s), `rx_clock_ppm` (45 s), `rx_clock_stop_*` (37 s), `reset_core` and `reset_lookup` (35 s) and `labels_one` (34 s).

`imposition_rewrite` still fails on both variants, with 51 frames dropped as EGRESS_FULL on port 0. Port 4 sends customer frames at line rate, and imposition makes each one 12 bytes longer on port 0, so the egress queue grows to about 76 frames and 790 words. That fits the 1536 words that admission is specified by, but `egress_port` also holds at most 32 frame descriptors and refuses a frame when they are taken. The egress unit documents and tests that limit on purpose, so the RTL was left as it is.

We tried a 256-entry descriptor queue in one block RAM per port, with the head read a cycle ahead. Outside the tree it passed `imposition_rewrite`, `imposition`, `egress_congestion`, `fanin_8` and `retarget_fence` on both variants. Yosys gave 9 DP16KD instead of 8 per port, 762 LUT4 instead of 771, and no DPR16X4 cells. It fails the descriptor-limit step of the egress unit testbench, which expects that limit. The case stays in the list as a known failure until the limit is either removed or written into the specification.

## Simulation time

Most of the simulated time in a case is SPI traffic at 10 MHz. Setup took 0.14 to 2.2 ms and the final counter reads 0.3 to 2.2 ms, against 0.1 to 1 ms of traffic. Sending `W` lines to consecutive addresses as one transaction, which the case format allows, cut setup by about a third (traffic in `labels_one_direct` now starts at 1367 us instead of 2134 us). The simulator runs at 60 to 100 us of simulated time per second. Reading consecutive counters in one 0x0B transaction would cut the final phase to about a third, but the case format only allows merged writes, so that is left as a proposal.

## Full-length runs

| Case | Variant | Result | Bus utilization | Idle runs between frames | Peak contexts | SRAM reads |
|---|---|---|---|---|---|---|
| full_max_length | direct | pass | 98.92 % | 99 of 799 switches, longest 17 cycles | 4 | 0.32 per us |
| full_max_length | hashed | pass | 98.92 % | 99 of 799 switches, longest 17 cycles | 4 | 0.64 per us |
| sram_writes_line_rate (CI case) | hashed | pass | 76.23 % | 399 of 3199 switches, longest 22 cycles | 8 | 71.07 per us |

In `full_max_length` the offered load is 98.8 % of the bus at +100 ppm, so some switches find no port ready, and no frame was lost. Imposed labels overwrite the customer header in place, so a 1533-byte customer frame takes 192 beats on the bus, not the 194 beats of a frame that grows before the bus.

## Not checked

- `--stop-on-fail` was checked on `selftest/bad_parse` ahead of `selftest/loopback` with a relative `--build` folder. The script ran the first case only and exited 1.
- The longest SRAM write wait was added to the report after the full-length runs. In the final run `sram_writes_line_rate_hashed` gave 22 cycles, against the limit of 64.
