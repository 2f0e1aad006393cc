# Model checking runs

Both models were run with `make model` (rumur v2025.02.02, `cc -O2 -mcx16`) on the shared 15-core machine while other jobs were running. Each planted fault was run with `formal/murphi/run_models.sh --faults`.

## Results

| Model | Size | States | Time | Result |
|---|---|---|---|---|
| update | 2 frames, 3 buckets, 1 direct word | 4,821 | < 1 s | no error |
| pipeline, committed size | 2 ports, 2 contexts, 1 credit, 1 reset | 4,827,396 | 157 to 202 s | no error |
| pipeline, 2 credits, 2 resets, low wait 8 | | over 100 M | 900 s | cut at time-out, undecided |
| pipeline, 2 credits, no reset, low wait 4 | | | 280 s | cut at time-out, undecided |
| pipeline, 1 credit, no reset | | 195,444 | 23 s | no error |

The two undecided runs are why the committed size has one credit per port, one reset, one SRAM stage, no SRAM stalls, a low wait of 4 and a retry of 8 cycles.

## Planted faults

| Fault | Switch | Caught by |
|---|---|---|
| Write splits a read pair | update FAULT 1 | present key missed by a read pair |
| Cuckoo chain written from the wrong end | update FAULT 2 | keys stay in one of their buckets |
| Fence requested before the switch word is written | update FAULT 3 | lookup returned a freed rewrite index |
| Fence count released at egress admission | update FAULT 4 | frame used a freed rewrite index |
| Direct word written without the other slot | update FAULT 5 | present direct label not found |
| Host writes executed out of order | update FAULT 6 | keys stay in one of their buckets |
| Engine keeps its contexts while a crossing is down | pipeline FAULT 1 | release entry written twice (decisions of one port out of order in an earlier run) |
| Core half pops decisions while answering with LOOKUP_RESET | pipeline FAULT 2 | decision that no request expects |

`PLANT=3 formal/murphi/run_models.sh update` plants update FAULT 3 in the copy that is checked as clean. The script then printed `update-f3: FAIL, exit 1` with the failed assertion and `0 passed, 1 failed`, and exited 1.

Turning the epoch check off did not fail at the committed size (4,827,396 states, no error), so it is not listed as a fault.

## Counterexamples

**Fence before the switch write (update, FAULT 3).** The host queues the word that moves key A to rewrite index 1 while the arbiter serves reads, then requests the fence at once. The fence flips the generation and completes. A frame that arrived after the flip reads key A before the word is written and gets index 0. The host frees index 0 and writes another header there, and the frame leaves with that header. The host procedure now waits for the write to complete before the fence, and the specification needs the same rule.

Testbench case: the SRAM arbiter is kept busy with lookups of key A at full rate while the host switches A from index 0 to 1, writes REG_FENCE in the same SPI transaction as the switch word, polls the fence, and rewrites index 0 with a different destination MAC. Every frame must carry the header of the index in force at its lookup. The case must fail on the procedure without the wait and pass with it.

**Restart bounce with a low wait of 2 (pipeline, first run).** A core reset hit while the crossings were still restarting after power-up. The lookup side copy of wr_up still held the old high value, so the request reader came up and dropped again, and the write side started on that short pulse. The engine saw all crossings running, issued reads, then saw a crossing drop and freed its contexts with no epoch change. After the next start a response from before that flush had matching epochs and arrived for a context that had no read outstanding (96 steps). With a low wait of 4 or 8 cycles the bounce did not reach the engine. The RTL uses 16 cycles.

Testbench case: assert core_clk reset alone at every cycle from 0 to 40 core_clk cycles after the previous reset is released, with lookups in flight. Every port must forward again, no response may be applied to a later request (compare tags with the testbench's own record), and REG_LOOKUP_STALE may count.

**Response lost at the response crossing (pipeline, low wait 8).** The first version of the check flagged any SRAM response that met a full response crossing. A lookup reset zeroed the read pointer, so the write side saw the crossing full while it was still running and dropped a response for a context that had already been freed. That drop is allowed, and the check now fires only when the context still waits for the response. No counterexample remains.

Testbench case: assert lookup_clk reset alone while two SRAM reads are in the core side pipeline. All contexts must be free afterwards, the waiting frames must be dropped as LOOKUP_RESET, and every port must forward again.

## Not checked

- Two or more credits per port with resets, so reordering inside one port under a reset is unchecked.
- Real constants: 32 contexts, 8 ports, 16-entry crossings, four SRAM stages, a low wait of 16 and a retry of 255.
- SRAM stalls from host writes in the pipeline model.
- Resets in the update model, and imposition entries.
- The reset value of the read side copy of wr_up in `cdc_fifo` with a reset shorter than the writer's reaction time.

## Rerun with the design's epoch and reset value

The pipeline model was changed to match two later design decisions: the lookup epoch advances once for every flush (a reset included) instead of on reset release, and the read side's copy of `wr_up` resets high (`UP_SYNC_RESET : true`). Both runs were made with `formal/murphi/run_models.sh` at the same size as above.

| Run | States | Time | Result |
|---|---|---|---|
| `make model`, update | 4,821 | 0 s | no error |
| `make model`, pipeline | 6,315,497 | 208 s | no error |
| `run_models.sh --faults` | | | 7 of 8 faults caught |

Pipeline FAULT 2 (the core half pops decisions while it answers with LOOKUP_RESET) is no longer caught at this size. With the reset value high, the crossing no longer bounces after a reset at this size, and no decision is left in the crossing when the core half starts answering, so the model no longer shows why the rule is needed. The fault stays listed as not caught. The lookup unit testbench's reset sweeps (two resets 0 to 40 cycles apart in every domain order) exercise the same rule in the RTL.
