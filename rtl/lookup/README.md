# Lookup engine

The lookup engine runs in lookup_clk and talks to the shell only through four crossing FIFOs, so every shell-side port of `lookup_top` is in core_clk. The parameter `HASHED` selects the direct or the hashed walk. Only the issue address, the result select and the widths of the SRAM crossings differ between the two variants, and the port list is the same.

## Structure

| Module | Clock | Contents |
|---|---|---|
| `lookup_top` | both | four `cdc_fifo` crossings, core_clk half, epoch and status synchronizers |
| `lookup_engine` | lookup_clk | context flags, context store, descriptor table, issue and response pipelines, release buffers |
| `lookup_hash` | lookup_clk | one bucket hash of the hashed variant in one register stage |
| `lookup_pkg` | | SRAM tag layout, crossing words, epoch increment |

We keep three memories in block RAM, and none of them has a reset.

| Memory | Size | Use |
|---|---|---|
| context store | 32 x (146 + sequence bits) | labels, port, sequence number and bottom of a context, written once at allocation |
| descriptor table | 64 x 42 (direct), 64 x 61 (hashed) | base, size, valid and the seed of the hashed variant |
| release buffer | 8 x `PORT_CREDITS` x 21 | one decision per port and sequence number |

## Crossings

| Crossing | Direction | Width direct / hashed | Depth |
|---|---|---|---|
| requests and descriptor writes | core to lookup | 153 | 16 |
| decisions | lookup to core | 24 | 16 |
| SRAM reads | lookup to core | 36 / 56 | 32 |
| SRAM responses | core to lookup | 40 / 80 | 32 |

Requests and descriptor writes pass through one holding register in core_clk before the request crossing, and descriptor writes are marked by the top bit of the word. The core half gives them priority because the host writes rarely. The register keeps the crossing's full flag off `lk_ready`, and it takes one word every other cycle (62.5 M/s against the 11.9 M/s needed). `lk_ready` no longer depends on `desc_wr_valid`.

A descriptor write is first saved in the core half. It is sent through the holding register and kept until the engine toggles `desc_done`, which crosses back through a two-flop synchronizer, and it is sent again if the engine goes down before that. The saved write has no reset, so it also survives a core_clk reset. `desc_wr_ready` is low while a write is saved.

The crossings assume nothing about `PORT_CREDITS`. Sequence numbers are `$clog2(PORT_CREDITS)` bits, the release buffer has one slot per port and sequence number, and the outstanding counts of the core half are sized from `PORT_CREDITS`, so any credit count up to 32 per port works. With more requests outstanding than the 32 contexts, a request waits in the request crossing until a context is free, and the shell sees `lk_ready` low. The decision crossing is never full when the engine picks a decision, whatever the credit count, because the engine checks its room first.

A context has at most one read outstanding, and the engine never holds off a response. Both SRAM crossings are therefore 32 deep, one entry per context, and neither fills while it is running. No credit counter is needed for `sram_rsp`, which has no ready. The core half drops the bits that the walk ignores (slot bits 17:16 and result bits 13:12) before the response crossing.

## Walk

A request takes the lowest free context. Allocation uses free flags registered one cycle earlier, so at most one context is allocated every other cycle (47 M/s against the 11.9 M/s needed). A looping context issues in the cycle in which its result is decoded and always wins the issue slot, so the response pipeline never stalls. A new request is held off in every cycle in which a result is decoded, whether it loops or not, so `req_ready` does not depend on the key compare.

The issue pipeline reads the descriptor and computes the word address or the two bucket addresses and the out-of-range flag. The read reaches the crossing three cycles after the issue in both variants. In the hashed variant the third cycle is spent in `lookup_hash`, which computes exactly `mpls_hash_pkg::bucket_hash` (seeded XOR network, S-box and the fixed XOR network `HASH_MIX`) into one register, while the bucket bases and the mask are computed beside it. An out-of-range label or an invalid descriptor still issues its read, and the flag kept per context turns the answer into OUT_OF_RANGE. This keeps a single retire path.

The response pipeline registers the response, checks that its context waits for a read in the current lookup epoch, reads the context store, selects the result and applies the walk rules. The hashed variant compares both bucket keys with the label one stage ahead of the walk rules. The context store is addressed straight from the crossing output, one cycle ahead of the response register, and its output is registered once more before the label select. A context then either loops back to issue or retires into the release buffer of its port. The release buffers drain in sequence order per port with a round-robin over the ports, one decision every three cycles (31 M/s).

## Decisions

Every field of `lookup_dec_t` is defined for every outcome. Here i is the window index of the last label whose read was issued, so `popped` is the number of labels read.

| Outcome | forward | reason | egress_port | rewrite_index | counter_index | popped |
|---|---|---|---|---|---|---|
| terminate on the bottom label | 1 | RX_OK | from the result | from the result | {egress_port, rewrite_index} | i + 1 |
| drop result | 0 | DROP_RESULT | 0 | 0 | counter from the result | i + 1 |
| NO_ENTRY, NEXT_AT_BOTTOM, TERM_NOT_BOTTOM, OUT_OF_RANGE | 0 | that reason | 0 | 0 | 0 | i + 1 |
| answered by the core half after a reset | 0 | LOOKUP_RESET | 0 | 0 | 0 | 0 |

Note that OUT_OF_RANGE also counts the label that was out of range, because its read was issued and its data were ignored.

## Tag and epochs

| Tag bits | Field |
|---|---|
| 4:0 | context |
| 7:5 | window index of the label read |
| 11:8 | lookup_clk epoch, gray |
| 15:12 | core_clk epoch, gray |

Neither epoch register has a reset. The core_clk epoch advances in the second cycle after core_clk reset is released. The lookup_clk epoch advances in the first cycle in which the engine runs after a flush, which includes every lookup_clk reset. A crossing can restart without a reset of this domain (a restart that bounces after a reset of the other side), and the epoch keeps a read issued before that flush from matching a context reused after it. Each domain sees the other epoch through a two-flop synchronizer.

The core half discards a response unless both epochs are current, so stale responses rarely take room in the response crossing. Because the core half sees a new lookup epoch two or three cycles late, the lookup epoch also crosses back with the response, and the engine discards a response of another epoch or for a context that does not wait for a read. A discarded response changes no context state. An old-epoch response can pass the core half just before the engine comes up and reach the engine after its context has been reused, so only a response of the current epoch clears a context's `waiting` flag. Both discards are counted in `stale_count`. The engine count crosses as a 2-bit gray counter, and neither half of the count is reset.

The epochs wrap after 16 advances, but a read is in flight for at most about 1.02 us, while 16 advances of the lookup epoch take at least 2.04 us, because a stopped crossing stays down for at least 17 cycles. The specification gives the arithmetic. After a reset, which restarts every crossing, only reads inside the SRAM pipeline are still in flight, at most 10 core_clk cycles from the check.

## Resets

The engine runs only while all four of its crossing ends run. In every cycle in which one of them does not, it frees every context, pipeline entry, release slot and sequence number, drains the response crossing without counting, and keeps the descriptor table.

The core half takes the engine as down while any of its own crossing ends is not running. A lookup_clk reset clears `wr_up` in the lookup-side write ends of the decision and read crossings at once, so their core-side read ends stop running at the second core_clk edge after the reset asserts. While the engine is down, the holding register is emptied and the decision crossing is not popped. In the next cycle `lost` is raised. While `lost` is set the core half accepts no request, pops nothing from the decision crossing, and answers every request still counted for a port with a LOOKUP_RESET drop, lowest port first, until the counts are zero.

`lk_ready` and `desc_wr_ready` do not wait for the crossings. They are gated by `lookup_live`, a three-flop synchronized copy of `lookup_rst_n` in core_clk, so they change only on core_clk edges and stay high for at most the first three edges of a lookup reset (four in hardware when the first stage misses the assertion). `lk_ready` is a register of its own, loaded from the next values of its terms with the synchronizer's second stage as the next value of `lookup_live`. A request accepted in those edges is counted in `pending` and answered with LOOKUP_RESET, and a descriptor write accepted then is saved and sent again after the restart.

`ctx_in_use` crosses with a toggle handshake that has no reset on either side, so it runs on through a reset of either domain and never corrupts the copy. The core half of the count has a reset synchronizer of its own (`u_status_reset`), asserted by a reset of either domain. From the assertion `ctx_in_use` reads 0, and after the release the first two counts taken are dropped, because the first can have been loaded before the reset and the second before a core_clk reset alone has reached the engine through the crossings. The third was loaded at least six lookup_clk edges after the release, when the engine has freed every context, so no count from before a reset is shown after it.

## Verification

`tb/unit/lookup/run.sh` lints both variants, reads them with Yosys, and runs the unit testbench for both variants. The testbench uses a behavioural SRAM with random in-order latency (1 to 60 cycles, 2 % from 100 to 300 cycles) and random `sram_rd_ready`, and compares every decision, all fields included, with a walk model.

| Phase | Content |
|---|---|
| hash | 300 vectors written by `hash_vectors.py` from `model/hash_constants.py` (edge values, every single label and seed bit, random pairs), both hashes checked on `lookup_hash` and on the package function that the walk model uses |
| walk rules | next, terminate, drop and empty at every window index, S=1 at depths 1 to 7 under next, 8- and 9-label stacks, terminate above bottom, invalid descriptor, direct label above size, hashed hit in bucket 0, bucket 1, both and neither |
| order | 4000 random walks over 8 ports with random latency and `dec_ready` stalls |
| lookup_clk reset | reset with about 30 reads in flight, every request answered once, late responses counted as stale, contexts free afterwards |
| core_clk reset | reset with reads in flight, one late response played back after the reset and counted, a request offered in the first cycle after the reset |
| second lookup_clk reset | a request held through the reset and accepted after it, descriptors kept |
| reset port sweep | a lookup_clk reset at 1 ns steps, and a core_clk reset at 4 ns steps, from 23.5 ns before to 40.5 ns after the edge at which a descriptor write is offered, with requests offered throughout; every accepted descriptor write must reach the table |
| reset pairs | a second reset 0 to 40 core_clk cycles after the release of the first, for core then core, lookup then lookup, lookup then core and core then lookup, with lookups in flight at the first; contexts free and every port answered afterwards |
| held responses | 63 lookup_clk resets, each with three lookups in flight, whose SRAM responses are held until 26 to 46 core_clk cycles after the reset asserts (three phases each) while new requests wait; at least one old response must meet a context reused after the restart, and contexts are free and every port answers afterwards |
| context count reset sweep | with 6 to 14 contexts in use and no lookup made afterwards, RESET# (both resets, lengths 1 to 500 ns), a core_clk reset alone (8 to 40 ns) and a lookup_clk reset alone (11 to 43 ns), each asserted at 64 phases 1 ns apart after a core_clk edge (768 resets); `ctx_in_use` must read 0 from 1 ps after the assertion until 250 core_clk cycles after the release |

Throughout, every `ctx_in_use` value shown while both resets are released must be one that the engine has had since it freed its contexts for the last reset of either domain, and `lk_ready` and `desc_wr_ready` must be low at every core_clk edge while `lookup_rst_n` or `core_rst_n` is low, and a LOOKUP_RESET decision must have every other field zero. Every read is followed from the read crossing through the SRAM model and the response crossing to the engine's epoch check, which must come fewer than 16 lookup epoch advances after the read's tag was made, and two advances must be at least 17 core_clk cycles apart. A context that is busy with no read outstanding for 16 lookup_clk cycles while the engine runs fails the run, because its read has been lost.

`tb/unit/lookup/ooc.sh` synthesizes `lookup_top` alone and places it out of context with lookup_clk at 125 MHz and core_clk at 166 MHz.

## Timing record

We place `lookup_top` out of context with `ooc.sh` at lookup_clk 125 MHz and core_clk 166 MHz. The earlier version missed lookup_clk in both variants and core_clk in the hashed one on seed 1, and was not run on other seeds.

| Variant | Seed | lookup_clk before | core_clk before | lookup_clk after | core_clk after |
|---|---|---|---|---|---|
| direct | 1 | 117.5 | 171.0 | 151.2 | 180.3 |
| direct | 2 | | | 152.8 | 187.2 |
| direct | 3 | | | 152.2 | 196.0 |
| direct | 4 | | | 158.0 | 186.4 |
| hashed | 1 | 123.7 | 151.8 | 160.3 | 176.0 |
| hashed | 2 | | | 160.4 | 143.1 (fails) |
| hashed | 3 | | | 154.4 | 165.8 (fails) |
| hashed | 4 | | | 151.3 | 193.4 |

Figures are in MHz. The hashed figures before the change were taken with the linear hash, without the S-box and `HASH_MIX` stages.

The fixes, in the order in which the runs showed the paths:

- The context store read fed the label select in the same cycle. The read is now addressed from the response crossing output and registered once more, with no added latency.
- The request crossing's full flag drove `lk_ready` and then the 153-bit crossing write. Requests and descriptor writes now pass through a holding register.
- The hash takes two register stages in `lookup_hash`, one more than the old XOR stage, so the S-box and `HASH_MIX` stay out of the address adders.
- The next hashed run (seed 1, lookup_clk 121.4 MHz) showed the free-context search as a chain of 13 LUTs. It now uses the carry chain and OR trees.
- The run after that (hashed seed 2, core_clk 157.6 MHz) showed the response crossing write. The valid is now a single register, and the stale count no longer shares the full compare.

After these fixes the lookup_clk paths run from crossing pointers and running flags into the issue and allocation logic (6.2 to 6.6 ns against 8 ns). The core_clk limit is inside `cdc_fifo` on every seed. It is the write enable of the response crossing, from the full compare to its LUT RAM cells, on five seeds (5.2 to 7.0 ns against 6.0 ns, of which up to 5.3 ns is routing), and a pointer enable of the request or decision crossing on the other three (5.1 to 5.7 ns). Hashed seeds 2 and 3 miss on that path, by 1.0 ns and 0.01 ns. In an earlier run of nearly the same netlist direct seed 2 missed there as well, so the path is at the mercy of placement. It can only be shortened inside `cdc_fifo`, for example with a registered full flag.

| Variant | LUT4 | LUT RAM (DPR16X4) | CCU2C | FF | EBR |
|---|---|---|---|---|---|
| direct before | 1645 | 81 | 79 | 1356 | 8 |
| direct after | 1618 | 83 | 95 | 1676 | 8 |
| hashed before | 2189 | 111 | 99 | 1630 | 8 |
| hashed after | 2299 | 113 | 115 | 2060 | 8 |

Most of the added flip-flops are the holding register (154) and the second context register (149).

### Iteration latency

A minimum frame with seven labels took up to 2036 ns at idle in the hashed variant against the 2000 ns limit, with about 228 ns per iteration. We removed two lookup_clk cycles from every hashed iteration and one from every direct iteration, which brings an iteration to about 208 ns (hashed) and 198 ns (direct).

- The two stages of `lookup_hash` are merged into one register stage. In a placement with only this change (hashed, seed 1) the hash was the limit at 7 LUT levels and 7.3 ns from the descriptor register to the hash register, which still fits 125 MHz.
- The loop register after the walk rules is gone, so a looping context issues in the cycle in which its result is decoded. In the hashed variant both key compares move one stage earlier to keep them off the issue path, and a new request now waits in every cycle in which a result is decoded.

| Path, lookup_clk cycles | direct before | direct after | hashed before | hashed after |
|---|---|---|---|---|
| issue to read crossing write | 3 | 3 | 4 | 3 |
| response crossing output to next issue | 4 | 3 | 4 | 3 |

The top-level cases `latency_idle_direct` and `latency_idle_hashed` give the latencies below, each the largest of the 8 frames with that label count, in ns.

| Labels | direct before | direct after | hashed before | hashed after |
|---|---|---|---|---|
| 1 | 635 | 635 | 659 | 651 |
| 3 | 1060 | 1036 | 1124 | 1068 |
| 7 | 1892 | 1828 | 2036 (fails) | 1900 |

The crossing FIFO gained a registered write ready after the record above was taken, so we placed the unchanged lookup files again on seed 1 for the before column. All figures are in MHz.

| Variant | Seed | lookup_clk before | core_clk before | lookup_clk after | core_clk after |
|---|---|---|---|---|---|
| direct | 1 | 126.1 | 154.9 (fails) | 145.5 | 157.8 (fails) |
| direct | 2 | | | 153.8 | 177.3 |
| direct | 3 | | | 150.3 | 172.4 |
| direct | 4 | | | 150.3 | 176.6 |
| hashed | 1 | 131.4 | 153.4 (fails) | 142.9 | 161.6 (fails) |
| hashed | 2 | | | 136.2 | 160.6 (fails) |
| hashed | 3 | | | 150.0 | 174.4 |
| hashed | 4 | | | 139.3 | 168.5 |

Before the change the lookup_clk limit on seed 1 ran from the crossing running flags through `run` and `take_new` into `in_use` (7.6 and 7.9 ns). After it, lookup_clk is set by the merged hash on hashed seeds 2 to 4 (6.7 to 7.3 ns), by the walk rules into the issue select on two direct seeds, and by crossing pointers and running flags into the engine on the others (6.5 to 7.0 ns). Every seed of both variants meets 125 MHz, and the lowest figure is 136.2 MHz.

No core_clk logic was changed, so the core_clk figures move with placement only. They miss 166 MHz on three of the eight seeds, on the response crossing write (`sram_rsp_valid` and `rsp_discard`) and on the path from `held_valid` through the write push of the request crossing into its pointer.

| Variant | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| direct before | 1619 | 95 | 1680 | 8 |
| direct after | 1621 | 95 | 1653 | 8 |
| hashed before | 2274 | 115 | 2064 | 8 |
| hashed after | 2337 | 115 | 1869 | 8 |

Most of the saved flip-flops are the fourth issue stage of the hashed variant, which carried two bucket bases and the mask.

### Crossing write ready

Out of context with `flow/ooc/run.sh lookup_top direct|hashed` (core_clk at 166 MHz and lookup_clk at 125 MHz), the core_clk side missed on the write push of the request crossing in the hashed variant and of the response crossing in the direct one. Both paths are the same loop inside `cdc_fifo`: the registered `wr_ready` and the valid give `wr_push`, which goes through the pointer increment, the gray conversion and the full compare back into `wr_ready`. That is six LUT levels and a carry chain, with about two thirds of the delay in routing.

We made four changes in the lookup files:

- The holding word loads from `held_open`, an inverted copy of `held_valid` in a register of its own, and its select comes from the saved-descriptor flags. Before, `held_valid` drove the 153 enables as well as the push, and the crossing running flags reached the enables through `lk_ready`.
- `desc_wr_ready` takes a registered copy of the engine state, and the saved descriptor word loads while nothing is saved, so the running flags reach neither its 68 enables nor `desc_saved` directly.
- The context count adds the registered allocation flag, which takes the running flags and the request head off its adder.
- The stale count uses the registered running flag.

They do not shorten the loop inside `cdc_fifo`. That loop is removed by keeping the write pointer one ahead in registers, so that the push only selects between two room flags computed from registers. The change belongs in `cdc_fifo`. We measured it on a copy of the tree and it is not part of these sources.

| Variant | Sources | Seed | core_clk MHz | lookup_clk MHz |
|---|---|---|---|---|
| direct | before (bd28ce3) | 1 | 157.8 (fails) | 145.5 |
| direct | lookup changes (240680e) | 1 | 176.4 | 148.8 |
| direct | with the `cdc_fifo` write ready | 1 / 2 / 3 / 4 | 178.5 / 192.8 / 193.6 / 195.9 | 140.4 / 137.5 / 144.5 / 149.8 |
| hashed | before (bd28ce3) | 1 | 161.6 (fails) | 142.9 |
| hashed | lookup changes (240680e) | 1 | 150.6 (fails) | 138.8 |
| hashed | with the `cdc_fifo` write ready | 1 / 2 / 3 / 4 | 173.2 / 190.7 / 170.5 / 183.9 | 140.2 / 145.3 / 144.1 / 138.9 |

With the lookup changes alone the direct variant meets core_clk by 0.35 ns on seed 1, and the hashed one misses by 0.62 ns on the request crossing's write ready. With the write-ready change both variants meet both clocks on all four seeds, with 0.16 to 0.92 ns of slack on core_clk and 0.73 to 1.33 ns on lookup_clk. The worst core_clk paths then run from the crossing running flags into `held_open` and through the response crossing's push (5.6 to 5.9 ns), and the worst lookup_clk paths from the request crossing's read pointer into the context store write and from the descriptor register into the bucket hash (7.1 to 7.3 ns).

No cycle was added to the walk or to the request path. The top-level cases `latency_idle_direct` and `latency_idle_hashed` give a largest seven-label latency of 1822.4 ns and 1894.4 ns at 240680e, against 1828 ns and 1900 ns before.
