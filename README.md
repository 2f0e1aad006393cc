# enping-mpls

MPLS label termination engine for a small provider-edge unit: eight RGMII
gigabit ports, label-stack lookups in an external 1M x 36 pipelined SRAM,
imposition for attachment traffic and an SPI host port, on one
LFE5U-85F-8BG381. Two images come from one source: a direct-indexed and a
hashed label-table variant (top-level parameter `HASHED`), with one pinout and
one shell.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, hash constants, crossing FIFO), `mac`, `ingress`, `lookup`, `egress`, `sram`, `host`, `top` |
| `constraints/` | the LPF pinout |
| `doc/` | specification, interface, design review, test case format, protocol model note |
| `model/` | bit-exact Python model, case generator, occupancy study, unit tests |
| `tests/cases/` | generated test cases (the generator is `model/generate_cases.py`); `tests/mutants.tsv` planted faults |
| `tb/` | top-level Verilator testbench (`tb/top`) and unit testbenches (`tb/unit/<unit>`) |
| `formal/murphi/` | Murphi models of the update messages and the lookup pipeline |
| `flow/` | synthesis, place and route, reports, pin check, planted-fault runner |
| `runs/` | run records, report excerpts and placement pictures |

## Build and test

Tools: Yosys with read_slang, nextpnr-ecp5, Verilator 5, Icarus, Python 3.11,
and rumur from Debian for the protocol models. Make `build/` a link to a
folder outside the checkout if you want results to survive a fresh clone;
stages rerun only when the content of their inputs changes.

| Command | What it runs |
|---|---|
| `make ci` | **the test command**: lint, model unit tests, generated-case check, pin check, testbench on both variants, synthesis and packing of both variants, planted faults |
| `make model` | both Murphi models (outside CI, a few minutes) |
| `make full` | full-size runs: place and route of both variants, full-length testbench cases |
| `make ooc` | every unit out of context, a third above its clock |

`.ci/run` installs what it needs and calls `make ci`.

## Status

The CI figures come from `.ci/run` on a fresh clone of commit c611fe9 (all
nine stages pass). The routed figures come from commit dd969bf, which differs
from c611fe9 only in the lookup iteration change (`runs/pnr_second.md`); the
out-of-context figures are from the unit notes and `runs/ooc_first.md`.

### Met

- Both variants lint clean (Verilator `-Wall`), synthesize (hashed 33,061
  LUT4 equivalents, 28,995 flip-flops, 120 of 208 EBR; direct 32,091, 28,666,
  120) and pack for the LFE5U-85F-8BG381 with the real LPF.
- Every top-level port has a site and an I/O standard on a side and bank that
  allow it, and every RXC is on a PCLKT pin of its side (`make pins`).
- The self-checking top-level testbench passes every CI case against the
  bit-exact model: 26 of 26 direct and 28 of 28 hashed runs. They cover one-
  and three-label stacks on every port, all results and drop reasons, receive
  errors, deep stacks and terminate above the bottom, port roles, egress
  congestion and fan-in of two to eight ports, imposition commits racing
  header builds, a live cuckoo move, host SRAM writes at the SPI maximum during
  hashed line-rate traffic, the drain fence with index reuse, rx clock stops
  and offsets, a reset of each domain alone, the SRAM read count and the idle
  latency.
- Idle latency, last FCS bit in to first destination-address bit out, minimum
  frames: 1.83 us (direct) and 1.90 us (hashed) with seven labels, 1.07 us or
  less with three (`latency_idle_*`), against 2 us.
- Full-length runs pass outside CI: `full_max_length` (all eight ports back to
  back at 1529-byte labeled and 1533-byte imposed frames, +100 ppm) at 98.92 %
  bus use with no loss, and `full_rx_clock_ppm` (`runs/tb_integration.md`,
  taken before the last lookup and egress changes).
- Hashed line-rate traffic with host writes at the SPI maximum: 71.07 M SRAM
  reads/s, at most 8 contexts, longest write wait 22 cycles, no loss.
- The planted faults are caught: three RTL faults and one constraint fault,
  with a fifth shown equivalent and listed (`tests/mutants.tsv`).
- `make model` passes both Murphi models (`runs/model_checking.md`).
- The model's 80 unit tests pass, and the generated cases match the generator.
- Hashed occupancy: a 2 x 65,536 region fills to 52.5 % on average before its
  first failed insertion (`runs/occupancy.md`).

### Open

- Timing does not close yet. Second routed result of the hashed variant, seed
  1, no floorplan: core_clk 119.8 MHz against 125 MHz (-0.35 ns) and one
  receive clock 0.13 ns short; lookup_clk, reg_clk and the other seven
  receive clocks pass (`runs/pnr_second.md`). The direct variant was last
  routed in the first run (core_clk 95.5 MHz). Out of context, mac_port and
  sram_ctrl meet the one-third margin; lookup, ingress, egress and host reach
  about 150 to 162 MHz on core_clk against 166 MHz.
- Hold is unchecked: nextpnr-ecp5 reports nothing about hold.
- Not built yet: the region constraints, the shell lock flow (design review
  R16), the crossing delay bounds, seeds 2 to 4, line coverage, the netlist
  smoke test and the four-state Icarus run.

## Known issues

Each item was found by a run, a probe or by reasoning, and stays listed until
it is fixed.

Timing and implementation
- Timing is not closed (see Status). The worst core_clk paths cross from one
  unit into another without a register at the boundary, and without regions
  some receive FIFO registers are placed far from their pins.
- Hold is not analysed by nextpnr-ecp5 and is unchecked.
- Crossing paths are excluded with `--ignore-rel-clk`; the script that must
  bound their routed delays is not built.
- The SRAM read capture has 0.5 ns of hold margin on assumed figures, and the
  SRAM and the FPGA can overlap on DQ by up to 0.5 ns at opposite corners of
  the assumed output delays (interface document, SRAM interface budget).
- The IDDRX1F simulation model pairs the rising-edge nibble with the following
  falling edge; this is not checked against hardware.

Function
- A minimum frame with seven labels keeps only about 0.1 us of the 2 us idle
  latency (1.90 us measured in the hashed variant), and eight frames per depth
  are a sample, not a worst case.
- `lk_ready` and `desc_wr_ready` can still be high at the first two core_clk
  edges after a lookup_clk reset asserts: a request taken then is answered
  with LOOKUP_RESET, and a descriptor write taken then is lost.
- The lookup epochs are four bits and wrap after 16 flushes.
- An out-of-range direct label still spends an SRAM read.
- New lookup requests wait in every cycle a result is decoded, looping or not,
  so request admission is slower under a full engine than it was; no
  lookup-saturation case has been run.
- Only about one hash seed in ten gives the seeded stage full rank; with
  another seed every label has a twin that shares both buckets. The host must
  choose seeds with `seed_full_rank`, which the hardware does not enforce.
- The longest cuckoo move chain seen at 2 x 65,536 buckets is 104 moves, about
  1.5 ms of SPI writes.
- With seven ports finishing maximum frames together, the eighth port can
  receive 16 minimum frames while it waits for the bus, against 8 credits and
  8 queued requests, so a 17th is dropped as INGRESS_OVERFLOW.
- The MAC cuts a frame when its consumer stalls for more than 17 beats, and a
  frame that starts while the receive FIFO is still full is dropped without a
  count. A full orphan-event queue now holds the receive stream back, which
  moves any further loss into the MAC FIFO.
- A core_clk reset alone requalifies every receive clock (131 us).
- The register handshake is not reset by core_clk, so an access whose
  acknowledge was not raised is served again after a core_clk reset (commits
  are idempotent). Configuration and staging registers are not cleared by any
  reset, the board reset included, and staging registers are write-only.
- An incrementing read burst that ends on a tunnel counter's +2 word prefetches
  the next counter and re-latches its bytes.
- PHY_CONTROL resets to 0, so the PHYs leave reset with the FPGA.
- A port's source MAC is written as two registers that take effect one at a
  time, so a frame whose header is built between the two writes carries a mixed
  source address. The egress side samples the address once per frame.
- Transmission starts up to five beats after the first beat of a frame is
  queued, because the byte after the strip can decide the EtherType.

Verification
- The pipeline model is checked only at 2 ports, 2 contexts, 1 credit per port
  and 1 reset; larger sizes did not finish within the time limit. Its planted
  fault 2 is no longer caught at that size, and it models the crossing FIFO's
  write ready unregistered.
- Verilator is two-state: the testbench flags undriven SRAM write data with a
  weak-driver probe but sees no X. Its SRAM figures (tKQX, setup and hold) are
  assumed.
- The scoreboard matches frames greedily by bytes, so the generator refuses
  cases in which two ingress ports send identical bytes to one egress port.
- `reset_core` marks 640 of 1752 frames optional and the clock-stop cases
  about 40 %; `rx_errors` checks the SRAM read count only as a range.
- The model ignores a port's enable bit except in the read count, and no case
  disables a port.
- Verilator 5.046 miscompiles `push_back` on an array of queues indexed by a
  variable; the testbench avoids the construct.
- `.ci/run` took about 9 minutes at c611fe9 with a place-and-route run beside
  it, and 20 minutes on a machine loaded at 60 to 78. The fault stage reruns
  the case list for the unmodified design, so a busy machine can push it past
  20 minutes.
