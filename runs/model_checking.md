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

## Pipeline model brought to the RTL as built

The pipeline model had drifted from the RTL. It computed the crossing FIFO's write ready in the same cycle, while `cdc_fifo` now registers it from the next write pointer and loses a word written in the cycle in which the write side drops. It flipped the lookup epoch at the start of a flush, while `lookup_engine` advances it in the first running cycle after one. Its core half answered and popped in one step, while `lookup_top` now has a holding register in front of the request crossing, a decision register loaded only while empty, `lost`, and request counts taken a cycle after the accept. The engine's response check also differs: the RTL looks only at the wait flag and the lookup epoch, and every response taken clears the wait flag. Planted fault 2 was no longer caught. The read side's copy of `wr_up` already reset high in the model (`d8f522b`), as in the RTL.

We rewrote the model from the RTL at commit `bd28ce3` (`formal/murphi/pipeline.m`, the model note lists what it contains and leaves out). A reset can now be held for any number of edges. Three properties were added: a stale response that meets a context waiting for a current read, a crossing read at a word not written since the restart, and a full read, decision or response crossing met while running. Three planted faults were added: the lookup epoch advanced only after a lookup_clk reset (fault 3), requests accepted while `lost` is set (fault 4), and the `wr_up` copy reset low (fault 5).

The first faithful run had 8,245,677 states and took 307 s, past the limit. Requests are now known by their age within their port instead of by number, which changes no comparison and cut the states to 803,347 (23 s). That left room to put back the SRAM stage and the held resets.

| Run | States | Time | Result |
|---|---|---|---|
| first faithful model, 4 epochs, 1 SRAM stage | 8,245,677 | 307 s | no error, over the limit |
| ages, no SRAM stage, resets of fixed length | 803,347 | 23 s | no error |
| main size: ages, 1 SRAM stage, held resets | 1,231,306 | 44 to 65 s | no error |
| main size with 2 credits per port, resets of fixed length | over 8.6 M | stopped after 140 s with 278 k queued | undecided |
| 2 credits per port, resets of fixed length, no SRAM stage, 2 epoch values | over 16.5 M | stopped after 137 s with 104 k queued | undecided |
| reorder size: 1 port, 2 credits, 2 contexts | 659,642 | 22 s | no error |
| shared size: 2 ports, 1 context | 336,542 | 13 s | no error |
| main size, 2 resets per run, resets of fixed length | 13,185,239 | 517 s | no error, over the limit |
| shared size, 2 resets per run, held resets | 6,603,561 | 308 s | no error, over the limit |
| low wait 1, 4 SRAM stages | 433,627 | 6 s | decision that no request expects, 111 steps |
| low wait 2, 4 SRAM stages | 1,354,990 | 64 s | no error |
| low wait 3, 4 SRAM stages | 1,180,092 | 47 s | no error |

Times are wall-clock on the shared 15-core machine at a load of 27 to 55, with four checker threads (`MURPHI_THREADS`, default 4). About two thirds of each run is rumur's liveness pass, which runs on one thread.

From `build/murphi/pipeline-f0.log` at the main size:

```
	No error found.
	1231306 states, 4388212 rules fired in 61s.
```

`make model` runs the update model and the pipeline model at its three sizes. At commit `6c19c14` with the size list added to `formal/murphi/run_models.sh` it took 98 s and exited 0:

```
update-f0: pass, 4821 states in 0 s
pipeline-f0: pass, 1231306 states in 37 s
pipeline_reorder-f0: pass, 659642 states in 13 s
pipeline_shared-f0: pass, 336542 states in 10 s
4 passed, 0 failed
```

### Planted faults

`formal/murphi/run_models.sh --faults update:0 pipeline:0` at commit `22ae947` took 311 s and exited 1:

```
pipeline-f1: caught,	Assertion failed: build/murphi/pipeline-f1.m:622.9-91: decisions of one port out of order
pipeline-f2: FAIL, planted fault not caught (exit 0)
pipeline-f3: FAIL, planted fault not caught (exit 0)
pipeline-f4: FAIL, planted fault not caught (exit 0)
pipeline-f5: caught,	Assertion failed: build/murphi/pipeline-f5.m:149.3-91: crossing read a word that was not written
update-f0: pass, 4821 states in 0 s
pipeline-f0: pass, 1231306 states in 44 s
10 passed, 3 failed
```

| Fault | Error | Result |
|---|---|---|
| pipeline 1 | the engine keeps its contexts while a crossing is down | caught, decisions of one port out of order (in an earlier run of the same model: decision that no request expects) |
| pipeline 2 | the core half pops the decision crossing while it answers with LOOKUP_RESET | not caught, 1,231,306 states, the same count as the clean model |
| pipeline 3 | the lookup epoch advances only after a lookup_clk reset | not caught, 1,156,909 states |
| pipeline 4 | the core half accepts requests while `lost` is set | not caught, 1,235,520 states |
| pipeline 5 | the `wr_up` copy resets low | caught, crossing read a word that was not written |
| update 1 to 6 | as in the table above | all caught |

Fault 2 reaches exactly the states of the clean model, so the path it changes is never taken. A reset of either domain stops all four crossings in the same core_clk cycle, so the decision crossing is empty whenever `lost` is set. Faults 3 and 4 fail for the same reason: the restart outlasts the LOOKUP_RESET answers and the SRAM pipeline. With a low wait of 2 and four SRAM stages, where the design still passes, faults 2, 3 and 4 are still not caught (1,354,990, 1,040,788 and 1,779,386 states). With a low wait of 1 the design itself fails, so that size cannot judge them. At the reorder size faults 2, 3 and 4 reach 659,642 (the clean count), 624,275 and 662,456 states, and at the shared size 336,542 (the clean count), 319,751 and 338,244, all without error. The three faults stay listed as not caught.

The new stale-response property was shown to fire by a probe copy whose engine compares a response with the next lookup epoch instead of the current one (`stale response clears the wait of a current read`). The full-crossing checks and the check that a decision is not delivered before its request is counted were not shown to fire.

Before the crossing-read property was added, fault 5 ended on a read of an undefined value in the response register's epoch check, which rumur reports as an error but which says nothing about the design. With the property it is caught at the first word the reader takes from a writer that has not restarted.

### Counterexample with a low wait of 1

After a core_clk reset the core side of the response crossing comes up, drops again and restarts while the request crossing stays up. The core half sees the engine down, sets `lost` and answers the two outstanding requests with LOOKUP_RESET. The engine flushes, comes up again, takes the same two requests from the request crossing, and its first decision reaches a port with nothing outstanding. The RTL's low wait is 16 cycles, and the design passes with 2. The rule that the core half depends on is that a reset stops all four crossings together and that no crossing restarts alone.

Testbench case for `cdc_fifo`: shorten the low wait to one writer cycle with the reader on the slower clock, reset the writer alone, and check that the reader sees the drop. It must fail at one cycle and pass at 16.

### Not checked

- Two resets per run in `make model`; the two runs above passed but took longer than five minutes.
- Two credits per port, so reordering inside one port and the allocation of more requests than contexts are unchecked.
- The engine's full pipeline depths, allocation every second cycle, the round-robin release and descriptor writes (see the model note).
- SRAM read stalls, 32 contexts, 8 ports, crossings of 16 and 32 entries, a retry of 255 cycles and epochs of 16 values.

## Pipeline model brought to the lookup ports of release 1.1

The model still had the lookup ports of release 1.0. We changed it from the RTL at `61b9fee` (`lookup_top`, `lookup_engine`, `ingress_block`, `ingress_port`; the entropy-label change leaves the request format and these ports as they are): `lk_ready` is a register loaded with the next values of its terms and the first two stages of the lookup reset synchronizer, the shell holds `lk_valid` until it is taken and keeps per-port credits that the port's decision register returns one cycle after delivery, and only a response of the current lookup epoch ends a context's wait. New checks: a busy context always waits for its read, no request is taken while the holding register is full or from the fourth core_clk edge of a lookup reset, the two checks of `lookup_top` (counts within credits, no decision for a port with nothing counted), and no decision waits in its crossing while `lost` is set. A late size lets the SRAM hold its pipeline for any number of edges and must hit the stale-response case of R48 (a `cover` property).

`MURPHI_THREADS=1 make model` at `793570a`, with other jobs on the machine:

```
update-f0: pass, 4821 states in 0 s
pipeline-f0: pass, 1840091 states in 97 s
pipeline_reorder-f0: pass, 874708 states in 33 s
pipeline_shared-f0: pass, 608783 states in 33 s
pipeline_late-f0: pass, 711659 states in 60 s
  cover "stale response meets a waiting context" hit 1368 times
5 passed, 0 failed
```

| Run | States | Time | Result |
|---|---|---|---|
| late size with two contexts | | 21 s | response crossing full |
| late size, one context | 711,659 | 55 to 60 s | no error, case of R48 hit 1,368 times |
| main size with the case of R48 required | 1,840,091 | 43 s | cover not hit |
| one port, three credits, one context, low wait 2, one-stage reset synchronizer | 1,247,881 | 56 s | no error, and the same count with fault 4 |
| two ports of two credits, one context, low wait 2, one-stage reset synchronizer | | 300 s | cut at time-out, undecided |

With two contexts at the late size, a response of the old epoch passes the core half while both contexts' current reads come back, and the response crossing of two entries is full. The depth of one entry per context holds only while no stale response passes the core half, which the fixed SRAM latency ensures. The late size therefore has one context.

Probe copies (not committed) showed each new check firing: `lk_ready` from the holding register alone gives "request taken after the third edge of a lookup reset" (811 states), a shell that ignores its credits gives "more lookups counted than the port has credits", a `lost` that never clears with `lk_ready` blind to it gives the invariant "no decision waits in its crossing while lost", and the main size with the cover required reports it not hit.

### Planted faults

`MURPHI_THREADS=2 formal/murphi/run_models.sh --faults` at `793570a` exited 1:

```
update-f1 to update-f6: caught (as before)
pipeline-f1: caught,	decision for a port with no lookup counted
pipeline-f2: FAIL, planted fault not caught (exit 0)
pipeline-f3: FAIL, planted fault not caught (exit 0)
pipeline-f4: FAIL, planted fault not caught (exit 0)
pipeline-f5: caught,	Assertion failed: build/murphi/pipeline-f5.m:165.3-91: crossing read a word that was not written
pipeline-f7: caught,	request taken while the holding register is full
pipeline-f8: caught,	decision that no request expects
pipeline_late-f6: caught,	invariant "a busy context waits for its read" failed
11 passed, 3 failed
```

| Fault | Error | Result |
|---|---|---|
| pipeline 2 | the core half pops the decision crossing while it answers with LOOKUP_RESET | not caught, 1,840,091 states (the clean count); 711,659 at the late size (the clean count) |
| pipeline 3 | the lookup epoch advances only after a lookup_clk reset | not caught, 1,757,244 states; 686,546 at the late size |
| pipeline 4 | `lk_ready` without its `lost` term | not caught, 1,840,091 states (the clean count); 711,659 at the late size (the clean count) |
| pipeline 6 | any response taken ends a context's wait | caught at the late size |
| pipeline 7 | `lk_ready` from the present holding register and `lost` | caught |
| pipeline 8 | `dec_push` set in every port | caught |

Fault 2 cannot act: the invariant that no decision waits while `lost` is set holds at every size. Fault 3 needs a flush without a reset, which the 16-cycle low wait prevents. Fault 4 breaks the design when more LOOKUP_RESET answers are owed than a restart lasts (about 16 of up to 64 at full size), which none of the sizes reach. The three stay listed as not caught. The late-size fault runs were made at `351330a`, before the invariant on `lost` was added.

### Counterexample of fault 6

One lookup of port 0 is in context 0 with its read in the read crossing at lookup epoch 1 when lookup_clk reset asserts. The core half pops the read at its second edge into the reset and the SRAM holds the response through the restart, while the core half answers the lookup with LOOKUP_RESET. The core_clk ends of the four crossings run again before the engine's ends, `lost` falls, the next request of port 0 is taken, and the held response passes the core half's check against its view of the lookup epoch, still 1. The engine comes up at epoch 2 with the new request in context 0 and the old response in its input register. With the old wait flag the response ends the wait, the context's own response is discarded as stale, and context 0 never retires (69 steps).

Testbench case: the lookup unit testbench's held-response phase. Each of 63 lookup_clk resets meets three lookups in flight, the SRAM responder holds their responses until 26 to 46 core_clk cycles after the reset asserts (three phases each), and new requests wait to be taken. The phase counts old responses that reach the engine while their context waits for a read of the new epoch and fails if there are none. Run with the `tb/unit/lookup/run.sh` simulation commands (Verilator 5.046, `-j 1`) outside the script, because the script's lint and synthesis steps were not needed for a testbench change:

| Engine | Variant | Seeds | Result |
|---|---|---|---|
| present | direct | 1, 2, 3 | pass, 15, 23 and 15 old responses met a reused context |
| present | hashed | 1, 2, 3 | pass, 18, 19 and 12 |
| old wait flag | direct | 1, 3 | fail in the reset pairs, before the phase |
| old wait flag | direct | 2 | reset pairs pass, then the phase fails: context 1 and 2 busy with no read outstanding, traffic did not drain |

A first version held the responses of 24 lookups for 20 to 60 cycles and met no reused context: the LOOKUP_RESET answers for 24 lookups kept `lk_ready` low past the restart, so no new request reached the engine in time.

## Owed size: planted fault 4 caught

Planted fault 4 (`lk_ready` without its `lost` term) breaks the design only when more LOOKUP_RESET answers are owed than a crossing restart lasts: at full size up to 64 lookups are counted, one answer takes two core_clk cycles, and the crossings can run again about 35 core_clk cycles after a short lookup reset. At the four sizes above at most three lookups are counted, so the fault reached the same states as the clean model.

The model had its crossing depth and its request ages fixed at two entries and four values. Both are now constants at `5637237`: `REQ_DEPTH` for the request crossing (16 entries in the RTL), `DEPTH` for the other three, and `AGES`, more than the credits of a port. With the old values the main size still reaches 1,840,091 states. Runs to find a size, made with a copy of `run_models.sh`'s steps (rumur v2025.02.02, `cc -O2 -mcx16`, two to four threads, other jobs on the machine):

| Size (one port, one context unless named) | Clean | Fault 4 |
|---|---|---|
| 3 to 6 credits, crossings of 2 | no error (887,770 to 2,161,289 states, 33 to 74 s) | same states as clean |
| 6 credits, SRAM read stalls, low wait 2, one-stage reset synchronizer | no error, 1,756,971 states, 91 s | same states as clean |
| 6 credits, low wait 1, one-stage reset synchronizer, stalls | decision for a port with no lookup counted (the bounce of a one-cycle low wait) | not judged |
| 6 credits, two contexts, stalls | over 30 M states at 600 s, undecided | not run |
| 6 credits, two contexts, low wait 2, one-stage reset synchronizer, one iteration, resets of fixed length | no error, 3,147,599 states, 114 s | same states as clean |
| 7 credits, every crossing of 4, low wait 2, one-stage reset synchronizer, one iteration, resets of fixed length | no error, 2,812,812 states, 107 s | no error, 2,815,778 states: the fault acts, but every request taken while `lost` is set was counted after the last old answer |
| 11 credits, every crossing of 8, as above | over 14 M states at 108 s, stopped | caught in 11 s |
| 7 credits, request crossing of 8, defaults | over 23 M states at 335 s, stopped | caught in 35 s |
| 6 credits, request crossing of 8, one iteration, resets of fixed length, defaults | not run | no error, 3,728,248 states, 142 s |
| **owed:** 6 credits, request crossing of 8, one iteration, resets of fixed length, low wait 2, one-stage reset synchronizer | no error, 3,613,662 states, 139 s | caught in 7 s |

The owed size keeps the order of the full-size design, more answers owed than a restart lasts, by owing up to six answers against a shorter restart. With a low wait of 1 the clean design failed at the main size with four SRAM stages (above) and at a one-port size (table), so 2 is the shortest wait used. `run_models.sh` checks the owed size in `make model` and plants fault 4 there in `--faults`; fault 4 stays planted at the main size too, where it is still not caught.

`make model` on a fresh clone of `5637237` (four threads) exited 0 in 360 s:

```
update-f0: pass, 4821 states in 0 s
pipeline-f0: pass, 1840091 states in 68 s
pipeline_reorder-f0: pass, 874708 states in 22 s
pipeline_shared-f0: pass, 608783 states in 27 s
pipeline_late-f0: pass, 711659 states in 46 s
  cover "stale response meets a waiting context" hit 1368 times
pipeline_owed-f0: pass, 3613662 states in 135 s
6 passed, 0 failed
```

### Counterexample of fault 4

Four lookups of port 0 are counted when lookup_clk reset asserts, and two more are taken in the first edges of the reset, before the core half sees the crossings stop, as the design allows. `lost` rises with six answers owed. The crossings run again while two are still owed, and with the fault `lk_ready` rises: the next request is taken, counted and answered with LOOKUP_RESET like the old ones, while the engine also takes it from the request crossing. With the shell offering in every cycle `lost` never falls, and the engine's decision for such a request reaches the decision crossing while `lost` is set, which the invariant "no decision waits in its crossing while lost" reports. With that invariant left out (a probe copy, not committed) the same size ends on "decision for a port with no lookup counted": the request is answered twice, once with LOOKUP_RESET and once by the engine.

At the owed size faults 2 and 3 are not caught either: fault 2 reaches the clean model's 3,613,662 states, fault 3 3,118,224 states without error.

## Held write pointers

The four lookup crossings now hold the write pointer through a reset and zero it at cycle 8 of the 16-cycle low wait (`HOLD_POINTERS`, design review R73). The model follows with the constant `HOLD`: a reset or a drop keeps `wr_bin`, a word written in the cycle of a drop advances it (it is never read, because the reader restarts at zero), and the pointer is zeroed when the low wait reaches half of `LOW_CYCLES`. At power-up the pointers start at zero, the configuration value.

`make model` on a fresh clone of `29984b3` exited 0 in 491 s:

```
update-f0: pass, 4821 states in 0 s
pipeline-f0: pass, 3698132 states in 127 s
pipeline_reorder-f0: pass, 1832266 states in 44 s
pipeline_shared-f0: pass, 1360324 states in 45 s
pipeline_late-f0: pass, 1621786 states in 100 s
  cover "stale response meets a waiting context" hit 1368 times
pipeline_owed-f0: pass, 3858816 states in 127 s
6 passed, 0 failed
```

`formal/murphi/run_models.sh --faults` on the same clone took 452 s and exited 1 with the same result as at `5637237`: 12 caught, and pipeline faults 2, 3 and 4 at the main size not caught (3,698,132, 3,615,285 and 3,698,132 states); fault 4 at the owed size caught in 5 s (703,540 states). The model has no skew between pointer bits, so it cannot show the stale read that the held pointer removes; the crossing unit testbench does.
