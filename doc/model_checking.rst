Model checking
==============

Two Murphi models check the table update protocol and the lookup pipeline. The
update model follows the specification. The pipeline model follows the RTL of
``cdc_fifo``, ``lookup_top`` and ``lookup_engine`` as built. ``make model``
runs both with rumur and fails on any error, crash or time-out (five minutes per
model). ``formal/murphi/run_models.sh --faults`` also runs every planted fault
and fails unless each one is caught.

Update and lookup messages
--------------------------

``formal/murphi/update.m`` models the host, the SRAM write queue, the SRAM
arbiter, the lookup reads of two frames and the drain fence as messages. A
message that its receiver does not expect in its current state is an error.

The model contains:

* three hashed buckets and keys A, B and N, where A and N share both buckets
  and B shares the second one, so inserting N needs a chain of two moves (B from
  its second to its first bucket, then A from its first to its second);
* one direct word holding labels D0 and D1, with D1 added while D0 is in use;
* a write queue of two words, and read pairs that the arbiter does not split;
* a retarget of key A from rewrite index 0 to index 1, followed by a fence,
  the release of index 0 and its reuse with another header;
* two frames that arrive at any time with any key, take the fence generation
  at the parser, wait in the ingress buffer or lookup engine, read, and read
  their rewrite entry when they leave.

It checks that every key the host has inserted is found by every read pair,
that a direct write keeps the other slot, that writes complete in order, that no
frame gets a freed rewrite index or another header than the one in force at its
lookup, that the fence counts match the frames in flight, and that the host
sequence always finishes with every frame drained.

What it leaves out: resets, SRAM timing, imposition entries and the register
staging of a word (bits 35:32, then 31:0). A word write is one message.

Result: 4821 states, no error.

Decision from this model
~~~~~~~~~~~~~~~~~~~~~~~~

The host must not request a fence until the SRAM write that switches the
result has completed (REG_SRAM_STATUS bit 1 clear, or REG_SRAM_DONE reaching
its count). The specification lets the host request the fence right after
queueing the word. A write can then wait behind lookup reads while the fence
flips the generation, so a frame that arrives after the request reads the old
result, carries the new generation and is not waited for. The host frees the
old index, rewrites it, and the frame leaves with the new customer's header.
The design takes the rule into hardware instead: the host block holds a fence
request until every accepted SRAM word has been written, and only then flips
the generation (see the drain fence section of the specification).

Lookup pipeline
---------------

``formal/murphi/pipeline.m`` is cycle by cycle. One rule is one core_clk edge
or one lookup_clk edge, and each edge updates every register of its domain
together. Between two lookup_clk edges there are one or two core_clk edges,
which covers the 4:3 ratio of the two clocks at any phase. It follows the
lookup ports of release 1.1, which the entropy-label parser leaves unchanged.

The model contains:

* the four ``cdc_fifo`` crossings with their two-flop synchronizers, the
  registered write ready computed from the next write pointer, the restart
  handshake with its low wait and retry, the read side's copy of ``wr_up``
  reset high, the write pointer held through a reset or a drop and zeroed at
  the middle of the low wait (the constant ``HOLD``, which is the only
  behaviour of ``cdc_fifo`` since release 1.2), and
  a word written in the cycle in which the write side drops, which is never
  read;
* the core half of ``lookup_top``: ``lk_ready`` as one register loaded with the
  next values of its terms (design review R45), the lookup reset through the
  first two stages of its synchronizer (R36), the holding register in front of
  the request crossing, ``lost``, the per-port count of requests taken one
  cycle after the accept, the decision register that is loaded only while
  empty, the LOOKUP_RESET answers lowest port first, the response register with
  its check of both epochs against the synchronized lookup epoch, and the core
  epoch that advances at the second edge after core_clk reset;
* the ingress side of the port: ``lk_valid`` and the port of ``lk_req`` held
  until taken, a new request offered in the cycle of a take, per-port credits
  taken when a request is offered, and each port's decision register (R45),
  which returns the credit one cycle after the decision is delivered;
* the engine: ``run`` from its four crossing ends, the flush of every context,
  wait flag, release slot, sequence number and pipeline stage while it is low,
  the response taken into a register even while the engine is down, the wait
  flag ended only by a response of the current lookup epoch (R48), one issue
  per cycle with a looping context ahead of a new request, release in sequence
  order, and a decision in flight that is still written in the first cycle
  down;
* the lookup epoch, which has no reset and advances in the first cycle that
  runs after a flush, and the epoch synchronizers, which reset to zero;
* resets of core_clk or lookup_clk at any edge, including power-up, held for
  any number of edges and released through the three-stage reset synchronizer.

The shell picks any port with a credit left in any cycle, which includes the
round-robin of ``ingress_block``, its three-cycle spacing of requests and the
room count of each decision queue.

It checks that:

* a response is applied only to the request that issued it, and a busy context
  always waits for its read (a context whose wait was ended by another response
  is stranded, as in the lookup unit testbench's liveness check);
* no crossing is read at a word that was not written since the last restart,
  the engine never meets a full read or decision crossing and the core half
  never a full response crossing while it runs;
* no request is taken while the holding register is full, or from the fourth
  core_clk edge of a lookup reset on;
* the core half never counts more lookups for a port than its credits, and
  never delivers a decision for a port with none counted (the two checks of
  ``lookup_top``);
* each port receives its decisions in request order and only for requests it
  has made, checked at its decision register;
* no decision waits in the decision crossing while ``lost`` is set;
* a release entry is never written twice;
* from every state without a further reset every request is answered, every
  credit is back, and all four crossings run again with every context free and
  ``lost`` low.

A request is known in the model by its age, the number of requests its port
has offered since, modulo a constant larger than the port's credits (four at
the first four sizes, seven at the owed size). Comparisons between two requests
of a port are the same as with absolute numbers, and the state space is about
ten times smaller.

Stale responses
~~~~~~~~~~~~~~~

The SRAM controller has a fixed read pipeline that is shorter than a crossing
restart, so at the three sizes with fixed latency no response of an old lookup
epoch reaches the engine. A response issued before a flush has left the SRAM
before the response crossing runs again, and the case of R48 cannot arise.

The late size lets the SRAM hold its whole pipeline for any number of core_clk
edges, during which it takes no read, as the lookup unit testbench's responder
does with its random latency. There the case of R48 is reached. The model
requires it to be hit (a ``cover`` property, so the size fails if it is not),
and it was hit 1,368 times. The shortest trace, found with the wait flag of
the old engine (planted fault 6), is 69 steps long:

#. A lookup of port 0 is in context 0 with its read in the read crossing at
   lookup epoch 1. lookup_clk reset is asserted.
#. The core half pops the read at the second core_clk edge of the reset,
   before it sees the crossings stop, and the SRAM holds the response through
   the whole restart. The core half answers
   the lookup with LOOKUP_RESET and the shell offers the next request of port 0.
#. The four crossing ends in core_clk run again before the engine sees its own
   ends running. ``lost`` falls, the request is taken, and the held response
   leaves the SRAM. Its epoch still equals the core half's view of the lookup
   epoch, so it passes into the response crossing.
#. The engine comes up at epoch 2, takes the request into context 0 and, in
   the same edge, the old response into its input register. At the next edge
   the response of epoch 1 meets context 0 waiting for its read of epoch 2.

The old engine ends the wait, discards the context's own response as stale,
and the context never retires. The design leaves the wait alone. The lookup
unit testbench reaches the same case in its reset pairs, through the long
random latency of its SRAM responder, and in its held-response phase, which
follows this trace: three lookups in flight, a lookup_clk reset, and their
responses held until 26 to 46 core_clk cycles after it while new requests
wait. With the present engine the phase passes on both variants with seeds 1
to 3, and 12 to 23 old responses met a reused context in each run. With the
old wait flag the direct variant on seed 2 passes the reset pairs and then
fails in this phase with stranded contexts and lookups that never drain.

With two contexts at the late size the design fails the response crossing
check: a stale response that passes the core half takes an entry beside the
current reads of both contexts, so the one-entry-per-context depth of the
response crossing is not enough. The late size therefore has one context. The
RTL's fixed SRAM latency keeps stale responses out of the response crossing,
so the depth holds there.

Size
~~~~

``make model`` checks the model at five sizes. The main size has two ports
whose requests collide in the crossings, the SRAM stage and the release, and
whose contexts are reused after every retire. The reorder size has one port
with two lookups outstanding, which can retire out of order and must be
released in order. The shared size has two ports and one context, so a request
waits in the request crossing while the other port's lookup runs. The late
size is the shared size with an SRAM that may hold its responses. The owed
size has one port with six credits, one context and a request crossing of
eight entries, so that six lookups can be counted when a lookup reset asserts,
and a shorter restart (low wait 2, one-stage reset synchronizer, resets of a
fixed length), so that more LOOKUP_RESET answers are owed than a restart
lasts, as at full size: up to 64 answers of two core_clk cycles each against a
restart of about 35 cycles. With a low wait of 1 the design itself failed
the model at two other sizes (run record "Model checking runs"), so 2 is the
shortest wait used.

=================  =====  =======  ======  ======  ======  ===================================
Parameter          Main   Reorder  Shared  Late    Owed    Design
=================  =====  =======  ======  ======  ======  ===================================
Ports              2      1        2       2       1       8
Contexts           2      2        1       1       1       32
Credits per port   1      2        1       1       6       8
Iterations         2      2        2       2       1       7
Request crossing   2      2        2       2       8       16
Other crossings    2      2        2       2       2       16 decisions, 32 reads and responses
SRAM stages        1      1        1       1       1       8 with the response register
SRAM holds         none   none     none    any     none    none
SRAM read stalls   none   none     none    yes     none    writes and the second read of a pair
Low wait, retry    4, 8   4, 8     4, 8    4, 8    2, 8    16, 255
Reset stages       3      3        3       3       1       3
Reset length       any    any      any     any     fixed   any
Epoch values       4      4        4       4       4       16
Resets per run     1      1        1       1       1       any
=================  =====  =======  ======  ======  ======  ===================================

Earlier runs of the model of release 1.0 did not finish with two ports of two
credits each (16.5 million states after 137 s) or with two resets per run
(13.2 million states in 517 s at the main size). They were not run again.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The engine's pipelines are shortened. The issue pipeline is one stage instead
  of three, a response is decoded in the cycle after it leaves the crossing
  (the RTL takes two more), the release drain is two stages instead of three,
  and a retire writes its release slot at once.
* Allocation every second cycle and the registered free flags are left out.
  The release picks the lowest ready port instead of the round-robin.
* Descriptor writes, which share the request crossing, the holding register and
  the ``lk_ready`` terms, are not modelled, nor the synchronizer's third stage,
  which only ``desc_wr_ready`` reads. The window in which a descriptor write
  meets a reset is not checked here.
* The decision copies carry only their port and the request's age, not the
  verdict, and the room count of the decision queues is left to the shell's
  free choice.
* Walk results are reduced to a free choice between loop and retire.
* Gray pointers cross as whole values, without skew between bits, and the
  synchronizers and ready registers change only at edges, so the routing skew
  that R36 removes and the stale read that the held write pointer removes (R73)
  cannot be shown.
* Stale counts, the context count and its handshake are left out.
* ``dec_ready`` is high from the first edge after core_clk reset, as the
  ingress block drives it.
* The SRAM holds of the late size stand for a variable latency that the RTL's
  controller does not have.

Facts the model depends on
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model must be checked again if any of these facts of the RTL changes:

* ``cdc_fifo``: the write ready, the restart handshake, the reset value of the
  ``wr_up`` copy, the held write pointer and the cycle of the low wait that
  zeroes it, and a low wait long enough for the reader to sample, so that no
  crossing restarts on its own;
* ``lookup_engine``: ``run`` from all four crossing ends, the flush while it is
  low, the response check on the wait flag and the lookup epoch only, the wait
  flag ended only by a response of the current epoch, the epoch advance in the
  first running cycle after a flush, and a decision in flight written
  regardless of ``run``;
* ``lookup_top``: ``engine_down`` from its four crossing ends, ``lost`` set on
  reset and on ``engine_down`` and cleared only when no request is counted,
  ``lk_ready`` loaded from the second synchronizer stage, ``engine_down`` and
  the next values of the holding register and ``lost``, the decision crossing
  pop gated by ``lost``, the holding register dropped on ``engine_down``, and
  the core epoch advance at the second edge after reset;
* ``ingress_block`` and ``ingress_port``: ``lk_valid`` held until taken, a
  credit taken before the request is offered and returned by ``dec_push``,
  which is set only for the decision's own port;
* both epochs without reset, their synchronizers reset by the receiving domain,
  and an epoch wide enough that it does not wrap within one SRAM read latency;
* the SRAM read pipeline cleared by core_clk reset and shorter than a crossing
  restart.

Planted faults
~~~~~~~~~~~~~~

=====  =====================================================  ======  ====================================
FAULT  Error                                                  Size    Result
=====  =====================================================  ======  ====================================
1      the engine keeps its contexts while a crossing is      main    caught: decision for a port with no
       down                                                           lookup counted
2      the core half pops the decision crossing while it      main    not caught, equivalent (below)
       answers with LOOKUP_RESET
3      the lookup epoch advances only after a lookup_clk      main,   not caught, equivalent (below)
       reset, not after every flush                           late
4      ``lk_ready`` without the ``lost`` term                 owed    caught: no decision waits in its
                                                                      crossing while lost (not caught at
                                                                      the main and late sizes, below)
5      the read side's copy of ``wr_up`` resets low           main    caught: crossing read a word that
                                                                      was not written
6      any response taken ends a context's wait, as before    late    caught: a busy context waits for its
       R48                                                            read
7      ``lk_ready`` loaded from the present values of the     main    caught: request taken while the
       holding register and ``lost``, not their next values           holding register is full
8      every port's decision register sets ``dec_push`` for   main    caught: decision that no request
       every decision                                                 expects
=====  =====================================================  ======  ====================================

Fault 2 reaches the states of the clean model, and the invariant that no
decision waits in the decision crossing while ``lost`` is set holds at every
size. The rule therefore never acts, at any size of the RTL: ``lk_ready`` is
low while ``lost`` is set, every reset restarts all four crossings and drops
what they hold, and the engine writes a decision only for a request taken from
the request crossing.

Fault 3 cannot be caught while every flush comes from a reset. A lookup_clk
reset advances the epoch under the fault too. A flush without a lookup_clk
reset follows a core_clk reset, which clears the SRAM read pipeline and the
read crossing's read side and advances the core epoch, so no response issued
before it can pass the core half. The per-flush advance guards only against a
crossing that restarts alone, which the 16-cycle low wait prevents.

Fault 4 breaks the design when more LOOKUP_RESET answers are owed than a
restart lasts. The core half gives one answer every two core_clk cycles, so 64
outstanding lookups take 128 cycles. The crossings can run again about 35
core_clk cycles after a short lookup reset asserts (three stages of the reset
synchronizer, the low wait of 17 lookup_clk cycles and the handshake), when
about 16 answers have been given. ``lost`` can therefore still be set when the
engine runs again. At the main, reorder, shared and late sizes at most three
lookups are counted, and their answers end long before the restart: the fault
reaches the clean model's states there. The owed size is made for it (see
"Size"). Its trace:

#. Four lookups of port 0 are counted when lookup_clk reset asserts, and two
   more are taken in the first edges of the reset, before the core half sees
   the crossings stop. ``lost`` rises with six answers owed.
#. The four crossings run again while two answers are still owed. With the
   fault ``lk_ready`` rises, and the next request is taken and counted. The
   core half answers it with LOOKUP_RESET like the old ones, while the engine
   takes it from the request crossing too.
#. With a request offered in every cycle ``lost`` does not fall, and the
   engine's decision for such a request reaches the decision crossing while
   ``lost`` is set.

Without the invariant on ``lost`` (a probe copy) the same size ends on
"decision for a port with no lookup counted": the request is answered twice.
Fault 4 stays planted at the main size as well, where it is not caught.

Result
~~~~~~

``make model`` on a fresh clone of 29984b3 (rumur v2025.02.02, ``cc -O2
-mcx16``, four checker threads, on the shared machine with other jobs
running) passed every size in 491 s:

===========  =========  ======  ======================================
Size         States     Time    Result
===========  =========  ======  ======================================
main         3,698,132  127 s   no error
reorder      1,832,266  44 s    no error
shared       1,360,324  45 s    no error
late         1,621,786  100 s   no error, case of R48 hit 1,368 times
owed         3,858,816  127 s   no error
===========  =========  ======  ======================================

The held write pointers about double the states of each size against the
model without them (1,840,091 at the main size and 3,613,662 at the owed size
at 5637237), because a crossing that drops keeps its old pointer for half the
low wait.

``formal/murphi/run_models.sh --faults`` on the same clone took 452 s and
exited 1. It caught update faults 1 to 6, pipeline faults 1, 5, 7 and 8 at the
main size, fault 6 at the late size and fault 4 at the owed size (703,540
states, 5 s), and did not catch pipeline faults 2, 3 and 4 at the main size
(3,698,132, 3,615,285 and 3,698,132 states). Faults 2 and 3 were also run at
the owed size at 5637237, before the held pointers, outside the script and not
caught (3,613,662 states, the clean count, and 3,118,224). At the late size
faults 2, 3 and 4 gave 711,659, 686,546 and 711,659 states without error (at
351330a, the same model without the invariant on ``lost``). The main size with
the case of R48 required reports it not hit (1,840,091 states at 793570a),
which shows that the fixed SRAM latency keeps the case out. The run record
"Model checking runs" gives the probe runs that showed each check firing and
the runs that led to the owed size.

Decisions from this model
~~~~~~~~~~~~~~~~~~~~~~~~~

* The core half must not pop the decision crossing once any crossing is down,
  and must keep ``lk_ready`` low until it has answered every outstanding
  request. Fault 2 shows that the first rule never acts while all four
  crossings restart together. The second is needed when more answers are owed
  than a restart lasts, which fault 4 shows at the owed size.
* The lookup engine frees every context, release entry and sequence number in
  every cycle in which any of its four crossing ends is not running.
* The response crossing can never be back-pressured, so its depth must cover
  every read that can be outstanding, which is one per context. That holds only
  while stale responses cannot pass the core half, which the fixed SRAM latency
  ensures.
* The read side's copy of ``wr_up`` resets high. With a low reset value a
  reader that is reset alone comes up against a writer that has not restarted
  and reads words written before the reset.
* The lookup epoch advances after every flush, a reset included. Fault 3 shows
  that at the RTL's timing no response issued before a flush reaches a context
  reused after it, so the per-flush advance is not shown to be needed.
* Only a response of the current lookup epoch may end a context's wait. With an
  SRAM latency longer than a restart the core half passes an old response
  before it sees the new epoch, and ending the wait strands the context.
