Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added cases R13 to R17. Later findings from the models and
the design are R18 onwards. Every row names the test or run that covers it and
whether that has run and passed on the current design.

Severity is high where a frame can leave wrong or traffic can stop, and medium
where a budget or a report is wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - R1
     - An imposition entry is 144 bits, wider than one memory word. A commit
       written over several cycles interleaves with a header build and a frame
       leaves with the old port and the new labels.
     - high
     - Wide entries are committed as one unbroken burst through the port that
       readers use, and readers fetch a whole entry in one unbroken burst.
     - STATUS_R1
   * - R2
     - The rewrite entry is read at egress up to about 46 us after the lookup.
       The host reuses the index meanwhile and an old frame leaves on the new
       customer's VLAN.
     - high
     - Entries in use never change meaning. The host allocates a new index,
       switches the result, fences and then frees the old index.
     - STATUS_R2
   * - R3
     - SRAM data captured on a phase-shifted clock make an untimed,
       unsynchronized hop to core_clk.
     - medium
     - No capture clock is used. The budget captures read data in the input
       register on the fourth core_clk edge after the address, with the SRAM
       clock forwarded inverted.
     - STATUS_R3
   * - R4
     - Six EBR shared by an egress queue and its rewrite table overflow when six
       ports send aligned 1536-byte frames to one port, and the descriptor had
       no length for admission.
     - high
     - The queue has 6 EBR of its own and the rewrite table 2 more. The
       descriptor carries the length.
     - STATUS_R4
   * - R5
     - An rx_clk reset clears one pointer of the receive FIFO and the read side
       replays stale words.
     - high
     - Both sides of a crossing FIFO restart together through a handshake, and
       the reader discards up to the next start of frame.
     - STATUS_R5
   * - R6
     - A core_clk or lookup_clk reset alone loses reads in flight, contexts
       never retire, and a reused context takes an older read's data.
     - high
     - Tags carry context and both epochs, stale responses are discarded,
       contexts are not reused before their last read, and waiting frames get
       LOOKUP_RESET drops.
     - STATUS_R6
   * - R7
     - A core_clk reset between an SRAM write's address and its data stores
       zeros and kills the other label of a direct word.
     - high
     - An accepted write completes before reset takes effect. The completion
       count is kept in reg_clk and a sticky flag reports a lost write.
     - STATUS_R7
   * - R8
     - A reg_clk reset after a staged request has been raised commits zeros.
     - medium
     - Staged data behind a raised request are not reset.
     - STATUS_R8
   * - R9
     - A 'next' on the bottom label reads the IP header as a label, and an
       eight-label stack iterates without limit.
     - medium
     - The parser passes the bottom position. A 'next' on the bottom label or
       past the window is a counted drop, so the walk ends within seven reads.
     - STATUS_R9
   * - R10
     - Counting rx_clk edges in core_clk aliases to the beat frequency and
       cannot tell a healthy port from a stopped one.
     - high
     - A free-running gray counter in rx_clk is sampled in core_clk and its
       advance is checked over a 1024-cycle window.
     - STATUS_R10
   * - R11
     - A fixed 30 % update reservation wastes the SRAM and leaves too little for
       unsplittable read pairs.
     - medium
     - The arbiter is work-conserving and a write waits at most 64 cycles.
     - STATUS_R11
   * - R12
     - Long frames, not 65-byte ones, are the bus worst case, and one idle cycle
       per frame switch overruns it.
     - medium
     - The arbiter switches frames with no idle cycle. Imposition overwrites
       the customer header in place, so an imposed frame is never longer on the
       bus than it was on the line.
     - STATUS_R12
   * - R13
     - The drain fence only waited for frames already released. A frame whose
       lookup returned index 7 but which was still in its ingress buffer left
       after the host had reused index 7.
     - high
     - Every frame is counted in flight per fence generation from its start of
       frame until it leaves its egress MAC or is dropped, so the fence covers
       the ingress buffers and the lookup engine too.
     - STATUS_R13
   * - R14
     - The parser chose lookup by EtherType alone, so a customer on an
       attachment port could send 0x8847 frames into another customer's
       tunnel.
     - high
     - Each port has a host-set role. Attachment ports always impose, and
       network ports drop non-MPLS frames as NOT_MPLS.
     - STATUS_R14
   * - R15
     - A seed that only XORs a constant into the bucket index keeps every
       collision, so three labels sharing both buckets fail insertion under
       every seed.
     - high
     - The seed gates which label bits enter each XOR, so each seed gives a
       different matrix and different collisions.
     - STATUS_R15
   * - R16
     - A shell fix re-places most of the design once per variant, giving two
       shell placements and two closures.
     - medium
     - Lock data are kept per shell unit. A changed unit is placed again once
       with every other shell cell locked, and the new lock file is applied to
       both variants.
     - STATUS_R16
   * - R17
     - 'terminate' on a label above the bottom of the stack had no defined
       result and no defined strip length.
     - medium
     - It is a counted drop (TERM_NOT_BOTTOM). A terminate is forwarded only
       on the bottom label, with strip = L2 header + 4 x popped.
     - STATUS_R17
