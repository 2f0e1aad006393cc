# Top-level testbench

The testbench drives `enping_top` through its pins only. Eight RGMII PHY
models send the frames of a case, eight transmit monitors reassemble what the
engine sends, an SRAM model with the board delays sits on the SRAM bus, and an
SPI master runs the host operations. Every frame that leaves a port goes to the
scoreboard, which compares it with the expected frames of the case. Internal
signals are probed for the report and for a few checks. The receive FIFO check
is one of them: it compares the beats at both ports of the receive FIFO inside
each `mac_port`.

## Running

```
tb/top/run_cases.sh tests/cases/*                     # both variants against the RTL
tb/top/run_cases.sh hashed tests/cases/rx_errors      # one variant, same as --variant hashed
tb/top/run_cases.sh --variant hashed --trace tests/cases/rx_errors
tb/top/run_cases.sh --parse-only tests/cases/*        # format check only
tb/top/run_cases.sh --replace build/release_1_1/cdc_fifo.sv --tag release_1_1 tests/cases/rx_port_resets_*
tb/top/selftest/run_selftest.sh                       # testbench against the loopback stub (cases in tests/cases/selftest)
```

Each variant is built once in `build/tb_direct/` or `build/tb_hashed/`, and
every case leaves `cases/<name>.log` and `cases/<name>.report` there. A case
with a `metastable` line in `params.txt` runs on a second build with the
metastability model of `sync_bits` (`-DSYNC_METASTABLE`), in
`build/tb_direct_metastable/` or `build/tb_hashed_metastable/`, so the plain
build is not changed by it. The script passes the line's chance and window
and the case's seed to the model as `+metastable`, `+metastable_window` and
`+metastable_seed`. Each build is made when the first case that needs it
starts, and the stub is never built with the model.
`--replace FILE` compiles FILE in place of the RTL module file of the same
name. The example above runs the receive port reset cases on release 1.1's
`cdc_fifo`, which is first taken from git into the build folder
(`git show f98bf40:rtl/common/cdc_fifo.sv > build/release_1_1/cdc_fifo.sv`)
and never committed. `--tag` keeps such builds apart.
`--build FOLDER` moves these folders elsewhere, and a relative folder is taken
from the current directory. The RTL is compiled in the order of the Makefile
(the shared packages, the unit packages, then every other file). The
script prints one `PASS` or `FAIL` line per case and variant with its wall-clock
time and the maximum and mean latency, and closes with `N passed, N failed`. `--stop-on-fail` starts no new case
after the first failure. It exits non-zero on any failure, including a build error,
a case folder that does not parse and a wall-clock time-out (`--timeout`,
1800 s by default). A case whose `variant` line excludes a variant is not run
for it and prints nothing. `--dut stub` swaps the RTL file list for the
loopback stub in `stub/`, which is the only difference between the two builds.

## Case timeline

We run a case in this order:

1. The SRAM image is loaded by backdoor while `reset_n` is low for 1 us.
2. After the core, lookup and reg domains leave reset, the setup phase of
   `host.txt` runs. `W` lines to consecutive addresses go out as one write
   transaction, and every `R` line and every register of a `RANGE` line is a
   read transaction of its own.
3. Traffic starts at the next whole microsecond after every port reports
   `clock_good`. This instant is time zero for `clock_stop`, the
   `*_reset_at_ns` lines, `AT_NS` and the gap of the first frame.
4. The PHYs and the live phase run together.
5. When every PHY has sent its last frame, the live phase has ended and no
   port has transmitted for 20 us, the final phase runs and the case ends.
   This must happen within `timeout_us` of the last stimulus.

A domain reset forces `core_arst_n`, `lookup_arst_n` or `reg_arst_n` low for
200 ns, or for the length the case gives. A board reset (`RESET board` in
`host.txt`) drives `reset_n` low instead, as RESET# does, which also reaches
the host block's board reset and the receive sides, and counts as a core_clk
reset for the cut-frame window below. A receive-side reset forces the
input of the port's rx_clk reset synchronizer in `mac_port`. A reset comes
from a time in `params.txt`, from a `reset_on` line, which waits for a
transfer at a core_clk port of the top level and fires a set delay after its
edge, or from a `RESET` line of the host program, which starts it and goes on
at once. `WAIT_RESET` holds the host program until the domain's synchronized
reset is released, so the next SPI transaction begins with CS# falling in the
first reg_clk cycle out of reset when the domain is reg_clk. The testbench
fails a case whose reset has not reached the domain by the end of its pulse. A frame that leaves a port damaged within that pulse plus 100 ns is
counted as cut by reset instead of failing the FCS check, because the spec
allows a core_clk reset to lose frames. The scoreboard then needs the model to
mark such a frame optional.

A receive stall (`rx_stall`) forces the parser's `rx_ready` register low, so
the MAC sees a consumer that takes nothing and its receive FIFO fills. Beats
held this way reach the parser in consecutive cycles once the force is
released, which `entropy_stall` uses to give beats 5 to 7 of a minimum frame
back to back. A frame
marked `wait_up` is held until the port's receive FIFO write side (`wr_running`
in `mac_port`) has dropped and risen again since the previous frame began, and
its preamble starts at the next byte boundary. A frame that waits longer than `timeout_us` fails the case.

Each PHY model follows its side's `phy_reset_n` pin, which the engine drives
from PHY_CONTROL. The pin is sampled at byte boundaries. While it is low the
PHY acts as in a clock stop, and RXC returns on the first byte boundary after
release. The transmit monitor drops every frame of which a byte was sent while
the pin was low, without checking it, so such a frame is lost as it would be
on the line and the scoreboard needs the model to mark it optional. The MDIO
model ignores its bus and resets its registers while the pin is low.

A PHY clock stop holds RXC, RX_CTL and RXD low. Byte times go on passing
during the stop, so every later frame starts at the time the case gives it. A
frame that meets a stop is cut there, and the rest of it is sent as idle. A stop
that lies wholly inside a gap changes nothing.
Drift changes the offset linearly from traffic start. A `ppm_ramp` line
moves it by a given change over a given time and keeps it there, so two ramps
take a clock out of the clock monitor's tolerance and back. A frame starts on
the PHY's own byte boundary, so it can begin up to one byte time later than
the model's timeline.

## Host reads

Besides `R` and `RANGE`, which read one word with command 0x0B, a `READ`
line names its command (0x0B or 0x1B) and its number of words. The SPI
master runs it as one transaction: CS# falls, then the command, the two
address bytes, one dummy byte and the data words follow, and CS# rises after
the last word. SCK runs at 10 MHz, so bit i of the transaction (the first
command bit is bit 0) is sampled (i + 1) x 100 ns after CS# falls, and a
one-word read ends 6.7 us after it begins, with 200 ns of CS# high included.
Each word is compared with its expected value under its mask as it arrives,
and a mask of 0 leaves the word unchecked. The words of a line with `keep=`
are also kept under that name, and a later `MAX` line compares the largest of
them, each under the line's mask, with its expected value. This checks that
one of several reads delivered a value whose reader is not known beforehand,
such as the context peak of LOOKUP_STATUS.

`AT_NS` holds the host program until the given time after traffic start, so
the next transaction begins with CS# falling at that instant. It relates a
read to the frames of the case, whose gaps count from the same instant. A
program that is already past that time fails the case, so a time relation
that the generator relies on cannot slip. `AT_NS` is refused in the setup
phase, which has no traffic start. The report lists every `READ` line run
after traffic start with its start time and the words read.

## Board and SRAM figures

The SRAM model samples address, control and write data at the `sram_clk` edge
seen at the FPGA pins. Every FPGA output is delayed equally on its way to the
part, so the relative timing is unchanged. Only the read data need the round
trip. The part figures are assumed values for a 200 MHz pipelined part and are
not taken from a datasheet.

| Figure | Value |
|---|---|
| FPGA output to SRAM pin | 4.5 ns |
| SRAM data to FPGA pin | 1.0 ns |
| tKQ, tKQX | 3.0 ns, 1.5 ns |
| tKQLZ, tKQHZ | 1.0 ns, 3.0 ns |
| Setup, hold at the SRAM | 1.4 ns, 0.4 ns |

With `sram_clk` forwarded inverted, a read whose address register loads at
core_clk edge 0 returns data that are valid at the FPGA pins from 28.5 ns to
35.0 ns. Capture at edge 4 (32 ns) has 3.5 ns of setup and 3.0 ns of hold.
Edge 3 sees the previous word or a random value, which the stub's early-capture
fault shows.

Each MDIO bus has a clause 22 PHY management model for the four PHYs of its
side. The PHY of port p answers at address 1 + (p mod 4), and its register r
resets to `{p[2:0], r[4:0], 8'h5A}` whenever its side's PHY reset is asserted.
An address with no PHY reads as 0xFFFF through the pull-up. The model drives
MDIO weakly, so a strong FPGA driver always wins, and it finds the FPGA
driving during the turnaround and data of a read by flipping its own value
for 1 ps, as the SRAM model does.

| Figure | Value |
|---|---|
| MDIO valid after the MDC rising edge (PHY output) | 300 ns |
| MDIO setup and hold at the MDC rising edge (FPGA output) | 10 ns, 10 ns |
| MDC period, high time | at least 400 ns, 160 ns |
| Preamble | 32 ones |

The model drives `sram_dq` with a weak driver from the top module, because
strengths do not pass through ports in Verilator. At each edge where it
matters, it flips the weak value for 1 ps and treats the bits that do not
follow as driven by the FPGA. This is done at the `sram_clk` edge, which is the
middle of a core_clk cycle, so it assumes the FPGA changes its output enable
only at core_clk rising edges.

## Checks

| Check | Fails on | Shown failing by |
|---|---|---|
| Case parser | any line it cannot read, a gap below 12, a missing `params.txt` or `variant` line, a `READ` line without a mask for every word, a `MAX` line whose name no earlier `READ` line keeps, `AT_NS` in setup | `selftest/bad_parse`, `selftest/bad_read_parse`, scratch copies of `host_registers` with `metastable 50`, `metastable 0 25`, `ppm_ramp 1 0 100` or `ppm_ramp 1 0 0 500` |
| Register reads | an `R` line or a `READ` word off its expected value, a `RANGE` sum outside its bounds, a `MAX` line whose largest kept word differs from its value, an `AT_NS` instant that the host program has passed | `selftest/bad_range`, `selftest/bad_read`, `selftest/bad_max`, `selftest/bad_at` |
| Scoreboard | a frame that matches no expected head, an expected frame that never comes | `selftest/bad_expected`, `selftest/bad_missing` |
| Transmit monitor | preamble other than 7 x 0x55 and 0xD5, bad FCS, TX_ER, gap below 12 bytes | stub faults `FCS`, `PREAMBLE`, `GAP` |
| SRAM write data | undriven or unknown bits at the write edge, setup or hold | stub fault `WRITE_Z` |
| SRAM turnaround | a write right after a read, or the FPGA driving while the part drives | stub fault `TURNAROUND` |
| SRAM control | ADV/LD# high, unknown control or address while selected, setup or hold, clock period | not shown |
| SPI | MISO changing more than 80 ns after the SCK rising edge, register read mismatch | stub faults `MISO`, `EARLY_CAPTURE` |
| Latency | a frame above `max_latency_ns`, or with the limit set, a frame charged twice, an output with no earlier input, an input never charged, no frame measured | scratch copies of `latency_idle_hashed` (limit 100 ns, 1963 ns, gaps of 12, one bad FCS) |
| MDIO PHY model | preamble under 32 bits, start or operation bits, write turnaround, the FPGA driving during a read, MDC period or high time, MDIO setup or hold | scratch copies of `mdio`: the master releasing MDIO one bit late (FPGA drives during bit 15 of a read), the model expecting 33 preamble bits |
| Reset placement | a `RESET ... first=` whose first ready cycle carries no transfer, a checked transfer that never comes | scratch copy of `first_access_lookup_direct` with `first=desc_write` on a reset that holds no descriptor write |
| Triggered reset | a `reset_on` line that never fires, a reset that has not reached its domain | the same copy with `reset_on reg sram_write` and no SRAM write, and `selftest/loopback` with `rx_reset_at_ns` on the stub, which has no receive reset |
| Receive side | a `wait_up` frame whose receive side does not cycle within `timeout_us` | `first_access_rx` while the wait still counted drops from the end of the previous frame |
| SRAM read count | read cycles at the SRAM pins over the case other than its `sram_reads` line | scratch copy of `labels_three_direct` with `sram_reads 73` (72 seen; with 72 it passes) |
| Parser burst | fewer frames of a port than its `burst_frames` line with parser beats 5 to 7 in consecutive cycles | scratch copy of `labels_three_direct` with `burst_frames 0 1` (0 seen) |
| Receive FIFO beats | a beat read from a receive FIFO that was not written since its write side last started or is not the oldest such beat, a read run whose first beat comes from a write run that started before it, a read run that goes on into a new write run | `rx_port_resets` on release 1.1's `cdc_fifo` (`--replace`) |
| Metastability model | a `metastable` line on a build without the model, plusargs other than the line's, no bit held back at the receive FIFO reads over the case | `rx_port_resets_direct` on the plain build, its binary run without plusargs, a scratch copy of `host_registers` with `metastable 50 25` (no frames) |
| Run script | build error, crash, time-out, a failed immediate assertion of the RTL (Verilator stops at `$error` with no result line, and the first `%Error` line goes into the message) | `--timeout 0.05`, `fragment_after_request` on release 1.2's `ingress_parser` (`--replace`) |
| Rate check (`check_rates.py`) | a line below its use target, a missing or unparsed line of the rates file, in `tx_disable_line_rate` a port that sent fewer frames than its source received or whose last frame took more than 2 us | copies of the `tx_disable_line_rate_direct` rates file with the end of tx 5 moved 1.5 us later (use 98.17 %, 2160 ns) and with one frame fewer on tx 5 |

## Report

| Line | Meaning |
|---|---|
| per port | expected, optional, received, optional matched, optional skipped, cut by reset |
| bus beats | `u_ingress.bus_valid` cycles over the window from the first to the last beat after traffic start |
| frame switches | start of frame after another frame, with the longest idle run between two frames |
| peak ctx_in_use | highest `u_lookup.ctx_in_use` after traffic start |
| bus wait | per port, the longest run of cycles in which the bus arbiter had the port's released frame and did not take it |
| rx clock offsets | rate of each PHY's rising edges since traffic start |
| reads_issued | `u_sram.reads_issued` advance from traffic start to the last bus beat, per microsecond |
| sram pins | reads and writes seen by the SRAM model over the whole case, and the reads that `sram_reads` expects |
| parser beats 5 to 7 | per port, frames whose parser took beats 5, 6 and 7 in consecutive core_clk cycles, beat 7 ending the frame |
| sram write wait | `u_sram.write_wait_max`, the longest wait of a host write since the last core_clk reset |
| receive FIFO | per port, the beats read and checked, the write runs, and the beats that failed the receive FIFO check |
| metastability model | with the model built, its chance and window and, per port, the first-stage bits it held back at the read side of the receive FIFO (`sync_wr_up` and `sync_wr_ptr`) |
| mdio frames | complete management frames seen by each side's PHY model |
| phy reset | the times after traffic start at which each side's PHY reset pin fell and rose |
| tx frames lost in a PHY reset | per port, the frames dropped by the transmit monitor because their PHY was in reset |
| domain resets released | the end of every domain reset pulse after traffic start |
| RESET_SEEN sampled | the value and time at which the host block took RESET_SEEN for a read (the addressed word only) |
| READ lines | every `READ` line run after traffic start, with its command, address, start time and the words read |
| reset_on | the time after traffic start at which each triggered reset fired |
| placement | for every `RESET` check, the first ready cycle of the port and the cycles from it to the transfer |
| rx_p | the start of a `wait_up` frame |
| latency | count, maximum and mean over the matched frames, then one line per frame with its egress port, ingress port and line of `rx_<p>.txt` |

Two more files are written next to the report. `<name>.report.rates` holds
the frame rate and line use of every receive and transmit port, the SRAM read
rate at the pins, the gaps above the 12-byte minimum on each transmit port
with the start of the frame after the latest one, and the frame starts of all
ports in 10 us bins from traffic start. `<name>.report.lookup` counts lookup_clk
cycles in the same bins: the cycles with a lookup request at the engine, those
that took one, and those in which the request waited because no context was
free, because a context was allocated in the cycle before, or only because a
result was decoded (counted again when that result retired and left the issue
slot unused). `check_rates.py` judges the full-length cases, and `tx_disable_line_rate` in the testbench stages of CI, from both
files. A line of either file that it cannot parse, or a missing file, is a
miss.

## Limits

- Verilator is two-state, so the X checks on SRAM control, address and write
  data only act in a four-state simulator. Undriven write data are caught by
  the weak-driver probe.
- Whether a port had a frame ready during an idle bus cycle is not visible at
  the unit ports. The longest idle run is therefore only meaningful in cases
  that keep every port loaded.
- The scoreboard takes the earliest match over the ingress heads. If two
  ingress ports could send identical bytes to one egress port, it might pick
  the wrong one and report a false error. The generator refuses such a case.
- MISO is not checked for high impedance while CS# is high.
- The metastability model takes each change at its exact time. A reset from
  the clock monitor asserts at a core_clk edge, so it is a whole period old
  at the next edge and the model never holds it back at the read side of a
  receive FIFO. Only a forced receive reset can land close before a read
  edge there.
- Without `max_latency_ns` the latency is still reported, but in a case whose
  frames overlap on one ingress port it is charged to a later frame and reads
  low.
