Model checking
==============

Two Murphi models check the table update protocol and the lookup pipeline. They
model the specification and ``cdc_fifo``, not the engine RTL. ``make model``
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

* the four ``cdc_fifo`` crossings (requests, decisions, SRAM reads, SRAM
  responses) with their two-flop synchronizers, restart handshake, low wait and
  retry, at a depth of two;
* the core half of ``lookup_top``, which counts outstanding requests per port
  and answers each of them with LOOKUP_RESET once any crossing is down;
* the context store, per-port sequence numbers and release buffers, and the
  issue of one read per lookup_clk cycle;
* the SRAM read pipeline, the lookup and core epochs carried in the read tag,
  and the discard of stale responses;
* resets of core_clk or lookup_clk at any cycle, including power-up, with the
  three-stage reset synchronizer.

It checks that a response is applied only to the request that issued it, that
a response is never dropped at a full crossing while its context waits, that a
release entry is never written twice, that decisions of one port arrive in
request order and only for requests that are outstanding, and that from every
state without a further reset every request is answered and all four crossings
run again with every context free.

The full size (two credits per port, two resets, a two-stage SRAM pipeline, SRAM
stalls, a low wait of 8 and a retry of 16 cycles) did not finish within five
minutes, nor did two credits per port without resets. The committed size has:

=================  =========  ==========================
Parameter          Model      Design
=================  =========  ==========================
Ports              2          8
Contexts           2          32
Credits per port   1          8
Iterations         2          7
FIFO depth         2          16
SRAM stages        1          4
SRAM read stalls   none       up to the 64-cycle write
Low wait, retry    4, 8       16, 255
Resets per run     1          any
=================  =========  ==========================

With one credit per port, reordering inside a port is not exercised. Two ports
still collide on two contexts, and their decisions still cross in one FIFO.

Result: 4827396 states, no error, in 157 to 202 s on a shared machine.

Decisions from this model
~~~~~~~~~~~~~~~~~~~~~~~~~

* The core half must not pop the decision crossing once any crossing is down,
  and must keep lk_ready low until it has answered every outstanding request.
  Otherwise a decision from before the restart can answer a request that it
  has already dropped.
* The lookup engine frees every context, release entry and sequence number in
  every cycle in which any of its four crossing ends is not running.
* The response crossing can never be back-pressured, so its depth must cover
  every read that can be outstanding, which is one per context.

Open points
~~~~~~~~~~~

* With a low wait of 2 cycles the restart handshake bounced after a reset. The
  engine then freed its contexts again without an epoch change, and a response
  issued before the second flush was applied to the next request. The design
  now advances the lookup epoch once for every flush, a reset included, and
  the model does the same, so this no longer depends on the low wait.
* Turning the epoch check off did not give a counterexample at the checked
  size, so the epochs are not shown to be needed there.
* After a read side reset the copy of wr_up in ``cdc_fifo`` used to start at
  zero, so the reader could take "writer seen low" from the reset value. It
  now resets high, so only a low really sampled counts, and the model uses the
  same value (``UP_SYNC_RESET``).
* The crossing FIFO's write ready is now registered in the RTL. The model
  still computes it in the same cycle, which accepts the same writes one cycle
  earlier at most. This difference is not checked.
