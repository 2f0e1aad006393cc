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
which covers the 4:3 ratio of the two clocks at any phase.

The model contains:

* the four ``cdc_fifo`` crossings with their two-flop synchronizers, the
  registered write ready computed from the next write pointer, the restart
  handshake with its low wait and retry, the read side's copy of ``wr_up``
  reset high, and the loss of a word written in the cycle in which the write
  side drops;
* the core half of ``lookup_top``: the holding register in front of the request
  crossing, ``lost``, the per-port count of requests taken one cycle after the
  accept, the decision register that is loaded only while empty, the LOOKUP_RESET
  answers lowest port first, the response register with its check of both
  epochs, and the core epoch that advances at the second edge after core_clk
  reset;
* the engine: ``run`` from its four crossing ends, the flush of every context,
  wait flag, release slot, sequence number and pipeline stage while it is low,
  the response taken into a register even while the engine is down, the check
  of the wait flag and the lookup epoch, one issue per cycle with a looping
  context ahead of a new request, release in sequence order, and a decision in
  flight that is still written in the first cycle down;
* the lookup epoch, which has no reset and advances in the first cycle that
  runs after a flush, and the epoch synchronizers, which reset to zero;
* resets of core_clk or lookup_clk at any edge, including power-up, held for
  any number of edges and released through the three-stage reset synchronizer.

It checks that a response is applied only to the request that issued it, that
a stale response never meets a context that waits for a current read (the
engine would clear the wait flag and lose the context), that no crossing is
read at a word that was not written since the last restart, that the engine
never meets a full read or decision crossing and the core half never a full
response crossing while it runs, that a release entry is never written twice,
that decisions of one port arrive in request order and only for requests that
are counted, and that from every state without a further reset every request is
answered and all four crossings run again with every context free and ``lost``
low.

A request is known in the model by its age, the number of requests its port
has made since, modulo four. Comparisons between two requests of a port are the
same as with absolute numbers, and the state space is about ten times smaller.

Size
~~~~

``make model`` checks the model at three sizes. The main size has two ports
whose requests collide in the crossings, the SRAM stage and the release, and
whose contexts are reused after every retire. The reorder size has one port
with two lookups outstanding, which can retire out of order and must be
released in order. The shared size has two ports and one context, so a request
waits in the request crossing while the other port's lookup runs.

=================  =====  =======  ======  ===================================
Parameter          Main   Reorder  Shared  Design
=================  =====  =======  ======  ===================================
Ports              2      1        2       8
Contexts           2      2        1       32
Credits per port   1      2        1       8
Iterations         2      2        2       7
FIFO depth         2      2        2       16 and 32
SRAM stages        1      1        1       8 with the response register
SRAM read stalls   none   none     none    writes and the second read of a pair
Low wait, retry    4, 8   4, 8     4, 8    16, 255
Epoch values       4      4        4       16
Resets per run     1      1        1       any
=================  =====  =======  ======  ===================================

Two ports with two credits each, where the requests of one port also collide
on the two contexts, did not finish: with resets of fixed length, no SRAM stage
and two epoch values the run passed 16.5 million states after 137 s with 104
thousand still queued and was stopped. Two resets per run passed but took too
long: 13.2 million states in 517 s at the main size with resets of fixed
length, and 6.6 million states in 308 s at the shared size.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The engine's pipelines are shortened. The issue pipeline is one stage instead
  of three, a response is decoded in the cycle after it leaves the crossing
  (the RTL takes two more), the release drain is two stages instead of three,
  and a retire writes its release slot at once.
* Allocation every second cycle and the registered free flags are left out.
  The release picks the lowest ready port instead of the round-robin, and the
  shell offers any port in any cycle, which includes the round-robin.
* Descriptor writes, which share the request crossing and the holding
  register, are not modelled, so the window in which a descriptor write is lost
  is not checked.
* Walk results are reduced to a free choice between loop and retire.
* Gray pointers cross as whole values, without skew between bits.
* Stale counts, the context count and its handshake are left out.
* The shell always takes a decision, as ``dec_ready`` does outside reset.

Facts the model depends on
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model must be checked again if any of these facts of the RTL changes:

* ``cdc_fifo``: the write ready, the restart handshake, the reset value of the
  ``wr_up`` copy, and a low wait long enough for the reader to sample, so that
  no crossing restarts on its own;
* ``lookup_engine``: ``run`` from all four crossing ends, the flush while it is
  low, the response check on the wait flag and the lookup epoch only, the wait
  flag cleared by every response taken, the epoch advance in the first running
  cycle after a flush, and a decision in flight written regardless of ``run``;
* ``lookup_top``: ``engine_down`` from its four crossing ends, ``lost`` set on
  reset and on ``engine_down`` and cleared only when no request is counted,
  ``lk_ready`` and the decision crossing pop both gated by ``lost``, the
  holding register dropped on ``engine_down``, and the core epoch advance at the
  second edge after reset;
* both epochs without reset, their synchronizers reset by the receiving domain,
  and an epoch wide enough that it does not wrap within one SRAM read latency;
* the SRAM read pipeline cleared by core_clk reset.

Planted faults
~~~~~~~~~~~~~~

=====  =====================================================  ===========
FAULT  Error                                                  Caught
=====  =====================================================  ===========
1      the engine keeps its contexts while a crossing is      yes
       down
2      the core half pops the decision crossing while it      no
       answers with LOOKUP_RESET
3      the lookup epoch advances only after a lookup_clk      no
       reset, not after every flush
4      the core half accepts requests while ``lost`` is set   no
5      the read side's copy of ``wr_up`` resets low           yes
=====  =====================================================  ===========

Faults 2, 3 and 4 are not caught, and we take them as equivalent at the RTL's
timing. A reset of either domain takes down all four crossings at once, so the
decision crossing restarts empty and no decision can wait in it while ``lost``
is set. The restart lasts longer than the LOOKUP_RESET answers take, so
``lost`` is low again before the engine can take a request. It also lasts
longer than the SRAM read pipeline, so every read issued before a flush has
returned, or has been dropped at a crossing that is down, before a context can
be reused. The three rules are therefore not shown to be needed. They guard the
design against a crossing that restarts alone.

Such a restart needs a low wait too short for the reader to sample. With a low
wait of 1 cycle and four SRAM stages the design itself fails (decision that no
request expects, 111 steps). After a core_clk reset the response crossing
restarts a second time on its own while the request crossing stays up. The core
half answers both outstanding requests with LOOKUP_RESET, and the engine then
takes the same two requests from the request crossing and answers them again.
With a low wait of 2 or 3 cycles and four SRAM stages the design passes, and
faults 2, 3 and 4 are still not caught. The RTL waits 16 cycles.

Result
~~~~~~

No error at any size: 1,231,306 states at the main size (44 to 65 s),
659,642 at the reorder size (22 s) and 336,542 at the shared size (13 s), with
four checker threads on a shared machine. The planted faults are run at the
main size. The run record "Model checking runs" gives the other runs.

Decisions from this model
~~~~~~~~~~~~~~~~~~~~~~~~~

* The core half must not pop the decision crossing once any crossing is down,
  and must keep lk_ready low until it has answered every outstanding request.
  Otherwise a decision from before the restart can answer a request that it
  has already dropped. Faults 2 and 4 show that this cannot happen while all
  four crossings restart together, so the rule guards against a crossing that
  restarts alone.
* The lookup engine frees every context, release entry and sequence number in
  every cycle in which any of its four crossing ends is not running.
* The response crossing can never be back-pressured, so its depth must cover
  every read that can be outstanding, which is one per context.
* The read side's copy of ``wr_up`` resets high. With a low reset value a
  reader that is reset alone comes up against a writer that has not restarted
  and reads words written before the reset.
* The lookup epoch advances after every flush, a reset included, because a
  flush without a lookup_clk reset follows every core_clk reset. Fault 3 shows
  that at the RTL's timing no response issued before a flush reaches a context
  reused after it, so the per-flush advance is not shown to be needed.
