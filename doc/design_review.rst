Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added cases R13 to R17. Later findings from the models and
the design are R18 to R50. Release 1.1 added the entropy-label skip, whose plan
was reviewed the same way before its RTL was written: R51 to R57 are the faults
found in the first reading of that plan, and R58 to R62 those found in the
written change by a reviewer with no part in it. R63 to R72 close gaps found by
reading release 1.0 against the requirements, and R73 comes from a simulation
of the crossing FIFO's reset with a metastability model. R74 to R86 come from
reading release 1.1 against the requirements and from the checks written for
release 1.2, R87 to R93 from testing release 1.2 at its pins against the
interface document and the specification, R94 and R95 from a RESET# with
lookups in flight, R96 and R97 from the SRAM turnaround of the layout that
followed, and R98 from a reset fault planted in a copy of the ingress parser
that every hashed CI case passed. Every row names the test or run
that covers it and whether that has run and passed on the current design.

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
     - Unit: ingress ``sweep`` (two versions differing in every word, commit swept across every cycle of a header build), passes. Top level: ``imposition_rewrite`` passes on both variants since the descriptor fix (R23).
   * - R2
     - The rewrite entry is read at egress up to about 46 us after the lookup.
       The host reuses the index meanwhile and an old frame leaves on the new
       customer's VLAN.
     - high
     - Entries in use never change meaning. The host allocates a new index,
       switches the result, fences and then frees the old index.
     - Top level: ``retarget_fence_direct`` and ``retarget_fence_hashed`` pass. The full-speed SPI retarget under a loaded egress queue is in those cases at 10 MHz.
   * - R3
     - SRAM data captured on a phase-shifted clock make an untimed,
       unsynchronized hop to core_clk.
     - medium
     - No capture clock is used. The budget captures read data in the input
       register on the fourth core_clk edge after the address, with the SRAM
       clock forwarded inverted.
     - Budget in the interface document with assumed figures (4.0 ns setup, 0.5 ns hold). The testbench SRAM model fails a capture on the third edge. No board figures. ``flow/crossings.py`` bounds the routed crossings (``runs/pnr_third.md``).
   * - R4
     - Six EBR shared by an egress queue and its rewrite table overflow when six
       ports send aligned 1536-byte frames to one port, and the descriptor had
       no length for admission.
     - high
     - The queue has 6 EBR of its own and the rewrite table 2 more. The
       descriptor carries the length.
     - Top level: ``fanin_2`` to ``fanin_8``, both variants, pass with no drop. Unit: egress ``fan_in`` N = 2 to 8, peak 1368 of 1536 words.
   * - R5
     - An rx_clk reset clears one pointer of the receive FIFO and the read side
       replays stale words.
     - high
     - Both sides of a crossing FIFO restart together through a handshake, and
       the reader discards up to the next start of frame.
     - Top level: ``rx_clock_stop_even`` and ``rx_clock_stop_odd`` pass. ``first_access_rx`` resets each receive side alone in mid-frame, the cut frame counts RX_ABORT and a frame started in the first rx_clk cycle in which the FIFO runs again passes, both variants. Unit: MAC ``clock_stop`` at FIFO offsets 0 to 15, restart at +/-100 ppm. It ran into its time-out from 5709c16, when the crossing FIFO's binary pointer lost its wrap bit and the testbench's fill count went wrong after a wrap, until the testbench was fixed in the unit test regression (R70); it passes again in ``make unit-tests`` on seeds 1 to 3. The RTL was not changed.
   * - R6
     - A core_clk or lookup_clk reset alone loses reads in flight, contexts
       never retire, and a reused context takes an older read's data.
     - high
     - Tags carry context and both epochs, stale responses are discarded,
       contexts are not reused before their last read, and waiting frames get
       LOOKUP_RESET drops.
     - Top level: ``reset_core_*``, ``reset_lookup_*`` and ``first_access_lookup_*`` (requests and a descriptor commit held through a reset and taken in the first ready cycle) pass. ``reset_lookup_sweep_*`` fires the reset 0.5 to 15.5 ns after a core_clk edge that offers a request or a descriptor write and fails in both variants: all 16 descriptor writes are lost, while every request taken is answered or counted. Unit: lookup reset sweeps, two resets 0 to 40 cycles apart in every domain order, pass. The pipeline model passes with both resets.
   * - R7
     - A core_clk reset between an SRAM write's address and its data stores
       zeros and kills the other label of a direct word.
     - high
     - An accepted write completes before reset takes effect. The completion
       count is kept in reg_clk and a sticky flag reports a lost write.
     - Unit: SRAM controller reset swept over 97 points of a write, every word whole old or whole new, passes. Top level: ``reset_in_writes_*`` fires a core_clk reset 0.5 to 35.5 ns after the controller takes each of eight host words, with traffic running, and afterwards every word has its new value and the other label of each direct word keeps its result, passes. ``first_access_core_*`` holds a word across a reset, passes.
   * - R8
     - A reg_clk reset after a staged request has been raised commits zeros.
     - medium
     - Staged data behind a raised request are not reset.
     - Unit: host reg_clk reset swept over 81 points of a write handshake, passes. Top level: ``reset_reg_*`` pass, and ``first_access_reg_*`` starts an SPI access in the first reg_clk cycle after each of three resets (SCRATCH, a rewrite commit, an SRAM word), passes.
   * - R9
     - A 'next' on the bottom label reads the IP header as a label, and an
       eight-label stack iterates without limit.
     - medium
     - The parser passes the bottom position. A 'next' on the bottom label or
       past the window is a counted drop, so the walk ends within seven reads.
     - Top level: ``next_at_bottom_direct`` and ``next_at_bottom_hashed`` (S = 1 at depths 1 to 7, 8- and 9-label stacks) pass. Model unit tests pass.
   * - R10
     - Counting rx_clk edges in core_clk aliases to the beat frequency and
       cannot tell a healthy port from a stopped one.
     - high
     - A free-running gray counter in rx_clk is sampled in core_clk and its
       advance is checked over a 1024-cycle window.
     - Top level: ``rx_clock_ppm`` passes, and ``full_rx_clock_ppm`` passes outside CI. Unit: MAC ``clocks_full`` 10.24 ms at 0, +/-100 ppm and +/-1 % with no false loss, +/-5 % detected within 1.2 windows.
   * - R11
     - A fixed 30 % update reservation wastes the SRAM and leaves too little for
       unsplittable read pairs.
     - medium
     - The arbiter is work-conserving and a write waits at most 64 cycles.
     - Top level: ``sram_writes_line_rate_hashed`` passes: 71.07 M reads/s, peak 8 contexts, longest write wait 22 cycles, no loss.
   * - R12
     - Long frames, not 65-byte ones, are the bus worst case, and one idle cycle
       per frame switch overruns it.
     - medium
     - The arbiter switches frames with no idle cycle. Imposition overwrites
       the customer header in place, so an imposed frame is never longer on the
       bus than it was on the line.
     - Top level (outside CI): ``full_max_length_*`` pass at 98.92 % bus use with no loss. Unit: ingress ``bus_held`` shows no idle cycle between 40 back-to-back frames from eight ports.
   * - R13
     - The drain fence only waited for frames already released. A frame whose
       lookup returned index 7 but which was still in its ingress buffer left
       after the host had reused index 7.
     - high
     - Every frame is counted in flight per fence generation from its start of
       frame until it leaves its egress MAC or is dropped, so the fence covers
       the ingress buffers and the lookup engine too.
     - Top level: ``retarget_fence_*`` pass. Update model faults 3 and 4 (fence too early, fence count released at admission) are caught.
   * - R14
     - The parser chose lookup by EtherType alone, so a customer on an
       attachment port could send 0x8847 frames into another customer's
       tunnel.
     - high
     - Each port has a host-set role. Attachment ports always impose, and
       network ports drop non-MPLS frames as NOT_MPLS.
     - Top level: ``imposition`` (an attachment port sends 0x8847 and it is imposed) and ``network_not_mpls`` pass. Unit: ingress ``roles`` passes.
   * - R15
     - A seed that only XORs a constant into the bucket index keeps every
       collision, so three labels sharing both buckets fail insertion under
       every seed.
     - high
     - The seed gates which label bits enter each XOR, so each seed gives a
       different matrix and different collisions.
     - Model: ``SeedTest`` places three labels that share both buckets under a second seed, and shows a constant seed would keep them together, and ``test_every_seed_bit_changes_a_hash`` passes with the full-rank seeded stage (R22). Occupancy study seed demonstration.
   * - R16
     - A shell fix re-places most of the design once per variant, giving two
       shell placements and two closures.
     - medium
     - Lock data are kept per shell unit. A changed unit is placed again once
       with every other shell cell locked, and the new lock file is applied to
       both variants.
     - Run with the RESET_SEEN fix (R46) as the shell change. The shell was
       placed once (``make shell``, RTL of 8e3b6a8, lock at 99e55f1). The fix
       changed only the host block's netlist (``flow/shell_names.py
       --changed u_host``), and ``make replace-unit UNIT=u_host`` bound
       61,980 of 61,980 other shell cells, moved none, and placed the host
       block again once (723606b). Only ``u_host.lock`` changed. Both
       variants then bound all 65,321 shell cells on the new lock with no
       locked cell moved, on seeds 1 to 4, and every clock met its target
       with no hold violation in all eight runs (``runs/pnr_fifth.md``).
       Run again with the egress fixes of R50: ``make replace-unit
       UNIT=u_egress`` at 41f36cf bound 45,364 of 45,364 other shell cells,
       moved none, gave the block's 88 block RAMs the sites of its old lock
       and routed with every clock met (core_clk 138.95 MHz). Only
       ``u_egress.lock`` changed (a7a3854); both variants were then run on
       it (run record "Sixth place and route"). Run a third time at 4a319d6
       after the egress path fixes: 45,364 of 45,364 other shell cells bound,
       none moved, every clock met (core_clk 139.49 MHz); only
       ``u_egress.lock`` changed (1019282), and ``make full`` met every clock
       on it (run record "Seventh place and route"). Release 1.1 ran it twice
       more with the floorplan files unchanged since 1019282: the host block
       at 9ef7400 (60,650 of 60,650 other shell cells bound, none moved,
       core_clk 134.92 MHz, only ``u_host.lock`` changed) and then the
       ingress block at 300cfd5 (34,858 of 34,858 bound, none moved,
       core_clk 130.79 MHz, only ``u_ingress.lock`` changed, 2103d08), with
       ``make full`` from a clean checkout on the new lock (run record
       "Eighth place and route").
   * - R17
     - 'terminate' on a label above the bottom of the stack had no defined
       result and no defined strip length.
     - medium
     - It is a counted drop (TERM_NOT_BOTTOM). A terminate is forwarded only
       on the bottom label, with strip = L2 header + 4 x popped.
     - Top level: ``term_above_bottom_direct`` and ``term_above_bottom_hashed`` pass. Model unit test passes.
   * - R18
     - A read followed by a write in the next cycle puts the SRAM and the FPGA
       on DQ at once.
     - high
     - No write is issued in the cycle after a read.
     - Unit: SRAM controller with a contention-checking model, and a copy
       without the idle cycle is caught. The testbench SRAM model flags two
       drivers. At opposite corners of the assumed delays 0.5 ns of overlap
       remains open.
   * - R19
     - Two linear bucket hashes split a large region into small independent
       sub-tables, so a 2 x 65,536 region failed its first insertion at 21 %
       load.
     - high
     - A 4-bit S-box on every nibble between the seeded XOR network and a
       second fixed one.
     - Occupancy study: 52.5 % mean load at first failure (S-box) against
       21.2 % (linear), five seeds.
   * - R20
     - A fence requested right after the switch word was queued flipped the
       generation before the word was written, and a later frame read the old
       result under the new generation.
     - high
     - The host block holds the fence request until every accepted SRAM word
       is written.
     - Update model fault 3 is caught. Host unit testbench passes with the
       change.
   * - R21
     - After a reset the crossing handshake could bounce, and the engine freed
       its contexts twice under one epoch, so an old response reached a new
       context.
     - high
     - The lookup epoch advances once per flush, and the read side's copy of
       the writer's up flag resets high.
     - Pipeline model passes with both. Lookup unit reset sweeps pass.
   * - R22
     - The seeded XOR stage has full rank for only about one seed in ten, and
       a rank-19 seed gives every label a twin with the same two buckets.
     - medium
     - The seeded stage is BASE x (I + N x diag(seed)) with N strictly
       triangular, drawn as SEEDED = BASE x N, so it has full rank for every
       seed with the same gates in hardware.
     - Model: ``test_every_seed_gives_full_rank`` (3,022 seeds, all-zero and
       all-one among them) passes, and fails on the earlier constants. The
       occupancy survey finds 2,000 of 2,000 random seeds at rank 20.
   * - R23
     - An egress port holds at most 32 frame descriptors, so a backlog of
       short imposed frames is dropped long before its 1536 words are full.
     - medium
     - The descriptor queue holds 256 entries in one block RAM per port, so
       admission is limited by the 1536 words only (at most 192 minimum
       frames). The design goes from 112 to 120 block RAMs.
     - Top level: ``imposition_rewrite`` passes on both variants. Unit: egress
       admits 192 minimum frames behind a held port and refuses the next 8.
   * - R24
     - A minimum frame with seven labels took 2.04 us from last bit in to the
       first destination-address bit out in the hashed variant, over the
       2 us idle latency.
     - medium
     - One lookup_clk cycle less per iteration in both variants (the loop
       issues in the cycle its result is decoded) and one more in the hashed
       variant (the hash in one stage).
     - Top level: ``latency_idle_direct`` and ``latency_idle_hashed`` pass,
       largest seven-label latency 1.83 us and 1.90 us.
   * - R25
     - A core_clk reset during an imposition commit leaves the entry half
       written.
     - medium
     - An accepted commit finishes all four words through reset, as SRAM
       writes do, and reset only blocks a new commit.
     - Unit: ingress ``commit_reset`` sweeps the reset over 26 placements
       around the burst, whole old or whole new entry every time, passes
       (the old RTL left 10 wrong). Top level: ``reset_in_writes_*`` fires a
       core_clk reset 0.5 to 28.5 ns after the ingress takes each of eight
       commits, with traffic running, and every entry has its new value
       afterwards, passes. ``first_access_core_*`` holds a commit across a
       reset, passes.
   * - R26
     - ``lk_ready`` and ``desc_wr_ready`` could be high at the first two
       core_clk edges after a lookup_clk reset asserted. A request taken then
       was accepted into a domain in reset, and a descriptor write taken then,
       or a few cycles before, was lost without indication.
     - high
     - Both ports are gated by a core_clk reset synchronizer of the lookup
       reset, so ready falls on the assertion. An accepted descriptor write
       is kept until the engine reports it written and is sent again after
       every restart.
     - Unit: lookup ``reset port sweep`` (reset at 1 ns steps from 23.5 ns
       before to 40.5 ns after the write is offered, requests throughout)
       passes on both variants. On the previous RTL 48 of 65 writes were lost
       and ready was high at 115 edges during reset.
   * - R27
     - The lookup epochs are four bits and wrap after 16 flushes, and nothing
       showed that a stale response cannot meet a matching epoch.
     - medium
     - The specification bounds a read's flight at about 1.02 us and the time
       for 16 advances of the lookup epoch at 2.04 us or more, so the epoch
       stays four bits.
     - Unit: the lookup testbench follows every read to the engine's check
       and fails at 16 advances during one read or two advances closer than
       17 core_clk cycles. It passes (at most one advance during a read,
       shortest gap 245 ns), and fails when its limit is set to one advance.
   * - R28
     - Out of context, ``lookup_top`` missed core_clk at 166 MHz (157.8 MHz
       direct, 161.6 MHz hashed) on the write push of its crossings, and
       lookup_clk passed by little on paths into the context count.
     - medium
     - The holding word's and the saved descriptor's enables come from
       registers, and the context and stale counts take registered flags. The
       remaining loop is the write ready inside ``cdc_fifo``, which a write
       pointer kept one ahead in registers removes.
     - Out of context, seed 1: direct 176.4 / 148.8 MHz, hashed 150.6 / 138.8
       MHz (core_clk misses by 0.62 ns). With the ``cdc_fifo`` write ready on a
       copy of the tree both variants pass on seeds 1 to 4 (core_clk 170.5 to
       195.9 MHz, lookup_clk 137.5 to 149.8 MHz). Open until that change is in
       ``cdc_fifo``.
   * - R29
     - With one idle cycle between a read and a write, the FPGA drove DQ
       0.5 ns before the SRAM had released it when the SRAM clock left at
       4.0 ns and the write data at 2.5 ns, the opposite corners of the
       assumed output delays.
     - high
     - A write is never issued in the two cycles after a read. The FPGA then
       drives DQ at least 5.0 ns after the latest release at every corner.
       A host write costs three SRAM cycles instead of two.
     - Unit: SRAM controller at three delay corners (tracking, SRAM clock late
       against early DQ, and the reverse) checks contention at both ends of
       the trace and at least three cycles from read to write, and passes. The
       old controller fails the tracking run on the turnaround check and the
       opposite-corner run with contention at the SRAM pins. The output-enable
       delay bound (7.5 ns) waits for the routed design.
   * - R30
     - The source MAC was written as two registers that took effect one at a
       time, so a header built between the two writes carried the new low
       word with the old high word.
     - high
     - MAC_LOW and MAC_HIGH only stage their words, and PORT_MAC_COMMIT
       copies both into the port configuration in one cycle. The staged words
       read back.
     - Unit: host ``tb_host_block`` samples the address in use every core_clk
       cycle across a LOW write, a HIGH write and the commit, and passes. The
       old host block fails it with 1387 mixed cycles.
   * - R31
     - host_block took the ``HASHED`` parameter for VERSION bit 0, so the
       shell elaborated to a different host_block in each variant, against
       one shell placement locked for both.
     - medium
     - host_block reads the variant from its ``hashed_variant`` input, which
       the top level ties, through an instantiated flip-flop that synthesis
       does not optimize through, and has no parameter left.
     - Host ``variant_check.sh`` synthesizes host_block flattened with the
       input tied low and high and passes: the netlists differ only in the
       flip-flop's input. Without the flip-flop they differ by 9 LUT4s and
       the check fails. The whole shell has not been compared across the
       variants.
   * - R32
     - A port sending minimum frames waits up to 1351 cycles (10.8 us) for the
       bus behind seven maximum frames, after a lookup of up to 2 us. The
       frames behind it held all 8 credits and 8 request queue entries, so
       with the lookup time a 19th frame was dropped as INGRESS_OVERFLOW at
       line rate.
     - high
     - A credit is given back when the decision arrives, so only lookups in
       flight hold one. Decisions wait in a 32-entry queue guarded by a room
       count, as deep as the frame records. The specification derives the
       longest bus wait and the 21 frames it leaves held.
     - Unit: ingress ``bus_wait`` (port 0 beside seven ports whose maximum
       frames end together, seven phases, decisions after 1.2 to 2 us).
       Failed on the old RTL (frames of port 0 dropped, requests out of
       step), passes now with all 539 frames forwarded, a longest wait of
       1347 cycles and up to 17 records held. Top level:
       ``bus_wait_line_rate_*`` (longest wait 1344 cycles, no loss) passes.
   * - R33
     - A frame whose start delimiter arrives while the end beat of a cut frame
       still waits for receive FIFO room is skipped whole and counted nowhere.
     - medium
     - The MAC counts skipped frames in a gray counter in rx_clk that no reset
       clears, core_clk turns each step into a pulse, and the ingress port
       counts RX_FIFO_FULL for it through its event path.
     - Unit: MAC ``fifo_full`` and ``frames`` count one pulse per skipped
       frame, and ingress ``drops`` and ``order`` count one RX_FIFO_FULL per
       pulse. The MAC tests failed on the old RTL (no pulse for 1 and for 15
       skipped frames) and all pass now. Top level: ``rx_fifo_full_*``
       failed before the fix (18 frames lost without a count) and passes.
   * - R34
     - The full design misses core_clk by 0.35 ns on a path from the MAC of
       port 1 into the ingress orphan count, with no register at the
       MAC-to-ingress boundary, and ingress_block alone misses 166 MHz on
       block RAM reads that go straight into fabric.
     - medium
     - The MAC stream output is a two-entry skid, so ``rx_ready`` only enables
       its output register, and the event output of each ingress port is one
       too. The ingress buffers and imposition tables use the EBR output
       register.
     - Out of context (``flow/ooc/run.sh``, 166 MHz): ingress_block 168.07
       MHz on seed 1 and 169.72 MHz on seed 2, from 143.7 MHz for the first
       version of these changes. mac_port 175.5 MHz (rx_clk) and 179.6 MHz
       (core_clk). The full design was not placed and routed again.
   * - R35
     - ``req_taken`` was declared after its first use in ``ingress_block``, so
       synthesis made an undriven net of it in every port. No offer register
       was cleared in the netlist, and stale requests of other ports were
       merged into ``lk_req``. Verilator resolved the name and hid it.
     - high
     - The signal is declared before the port loop. Yosys no longer warns
       about an undriven ``req_taken``.
     - Synthesis log of ``ingress_block``. The netlist smoke test
       (``make netlist-smoke``) runs one short case on the netlist.
   * - R36
     - ``lk_ready`` and ``desc_wr_ready`` were gated by an asynchronously
       asserted copy of the lookup reset. An assertion within the routing
       skew of the ready nets before a core_clk edge could be taken by the
       shell and refused by the core half, or the reverse, which loses a
       request (the port waits for its decision for ever), repeats one (every
       later frame of the port takes its predecessor's decision) or loses a
       descriptor write.
     - medium
     - Ready is gated by a two-flop synchronizer of the lookup reset, so it
       changes only on core_clk edges. It may stay high for the first two
       edges of a lookup reset, where the core half, which is not in reset,
       takes the transfer and answers it with LOOKUP_RESET or keeps the
       descriptor write.
     - Unit: lookup ``reset port sweep`` passes on both variants and checks
       that ready is low from the third edge of a lookup reset. Top level:
       ``reset_lookup_sweep_*`` passes. Zero-delay simulation cannot show the
       skew race itself.
   * - R37
     - With one flattened synthesis run, the direct lookup engine's constant
       second read address and unused second word were carried into the SRAM
       controller, which came out 52 LUT4 and 360 FF in the direct variant
       against 148 and 476 in the hashed one, so one shell placement could not
       serve both variants.
     - high
     - Each shell unit is synthesized in its own Yosys run and the netlists
       are joined as they are, so no constant crosses a unit boundary.
     - ``make shell-names`` compares every shell unit's cell names across the
       two variants and passes (u_sram 778 cells in both). It fails when a
       unit differs.
   * - R38
     - A core_clk reset that asserted in the cycle after an RW_COMMIT was
       accepted cleared the staged rewrite write, so the acknowledged commit
       was never written and the host was not told.
     - medium
     - The egress staging registers for rewrite commits have no reset. A
       commit accepted before reset is written in the next cycle, as SRAM
       words and imposition commits are (R7, R25).
     - Unit: egress ``commit_reset`` sweeps the reset from 16 ns before to
       24 ns after the acceptance edge in 2 ns steps and checks the table
       entry, and passes. The old staging fails it at 0 to 6 ns after the
       edge.
   * - R39
     - A reg_clk reset while CS# was low left the SPI slave expecting a
       command, so the rest of the cut transaction was decoded as a new one
       and could write a register.
     - medium
     - CS# is synchronized without reset, and a framing flag follows it
       while reset is asserted and then stays set once CS# has been high. The
       slave ignores SCK while the flag is clear. A first version cleared the
       flag in reset and also ignored a transaction whose CS# fell in the first
       reg_clk cycle out of reset, which ``first_access_reg_direct`` and
       ``first_access_reg_hashed`` caught.
     - Unit: host ``tb_host_block`` resets reg_clk after two bytes with CS#
       held low, then clocks a whole SCRATCH write, and checks that SCRATCH
       keeps its reset value and that the next framed write works. It also
       starts a SCRATCH write 1 ns after the reset is released at a reg_clk
       edge and reads it back. Both pass. The old slave fails the first with
       SCRATCH reading 0xBAD0BAD0, and the first version fails the second.
   * - R40
     - A fence request held for SRAM words was cleared by a core_clk reset
       without raising IRQ bit 0, so a host waiting for the fence interrupt
       before freeing an old index waited for ever.
     - medium
     - The host block keeps a fence open from its FENCE write until the
       egress shows it busy, and raises the event when the fence is neither
       open nor busy any more. A core_clk reset closes an open fence. The
       reset loses every frame the fence would wait for, so the fence is
       complete. The flags have no reset and sample the reset and the busy
       flag through their own flops, so one stretch gives exactly one event.
     - Unit: host ``tb_host_block`` holds a fence behind a pending SRAM word,
       resets core_clk, and expects FENCE to read 0 and IRQ bit 0 set; it
       does the same for a busy fence. Passes. The old host block fails the
       held case with IRQ_STATUS reading 0.
   * - R41
     - MDC was reg_clk / 20, exactly the 400 ns minimum period of clause 22,
       so a reference 50 ppm fast gave 399.98 ns. The high phase was also
       180 ns, not the 200 ns stated.
     - low
     - MDC is reg_clk / 22 with 11 cycles high and 11 low, 440 ns nominal and
       439.96 ns at +100 ppm. The read sampling point moves with the rising
       edge and the read margin grows to 66.9 ns.
     - Unit: host ``tb_host_block`` measures every MDC period and phase of a
       read frame and fails under 420.042 ns (420 ns at +100 ppm) or 160 ns.
       Passes with 440, 220 and 220 ns. The old divider fails it with 400 ns.
       The MDIO route figures were not taken again from a routed run.
   * - R42
     - MISO was high impedance only inside host_block. Synthesis keeps a
       high-impedance state only at a top-level port, so it dropped the
       enable and the routed design drove the pin while CS# was high.
     - medium
     - host_block gives MISO data and an enable register set from the
       synchronized CS#, and the top level drives the pin through a tristate
       buffer. The pin is released at most 77.6 ns after CS# rises, with the
       enable routed in 7.33 ns (direct, seed 1).
     - The pin check with ``--netlist`` passes on the direct synthesis of
       this change (MISO and both MDIO bits driven by ``$_TBUF_`` cells whose
       enables are registers) and fails on the netlist before it ("spi_miso[0]:
       not driven by a tristate buffer"). Unit: host ``tb_host_block`` fails
       if MISO is still driven 80 ns after CS# rises, shown by tying the
       enable high. Passes.
   * - R43
     - PHY_CONTROL reset to 0, so the PHYs left reset as soon as the FPGA was
       configured or its reset ended, before the host could set them up.
     - medium
     - PHY_CONTROL resets to 3, and both PHY sides stay in reset until the
       host writes it.
     - Unit: host ``tb_host_block`` checks both PHY reset pins low after
       reset and after the reg_clk reset sweep, and each side released by its
       bit, and passes. The previous host block fails it. Every generated
       case now releases the PHYs in its setup (row R66).
   * - R44
     - The write ready that sram_ctrl gave the host block was a gate term of
       the lookup read request, whose valid is a pointer compare in the
       lookup read crossing. In six of the eight runs of the third place and
       route record, the worst core_clk path (8.33 to 9.31 ns, 8 to 10 LUTs,
       about three quarters routing) ran from that crossing through the
       arbiter into ``u_host.sram_phase`` or ``u_host.sram_addr``, across
       three regions.
     - medium
     - Host writes are taken into a one-word buffer in sram_ctrl, and the
       host sees a ready register that is high while the buffer is empty.
       The arbiter issues the buffered word with the same rules, and the
       64-cycle bound and SRAM_WAIT_MAX count from the edge that takes the
       word. The buffer has no reset, so a word taken before a core_clk reset
       is still written, and ``wr_pending`` includes it. ``rd_ready`` uses
       no host input.
     - Unit: sram ``tb_sram_ctrl`` passes at all three delay corners. It
       checks both readies change only at a clock edge or a reset, write
       ready low after an accept and in reset, writes accepted in the cycle
       before a reset (16 sweep points) reaching the SRAM model, the wait
       from acceptance to issue (at most 64, reached 64 under continuous
       reads), one read per cycle without writes, and no DQ overlap. A copy
       whose buffer is reset fails the sweep at 16 points. sram
       ``check_ready_cones.py`` passes (no gate between the ready flip-flop
       and ``wr_ready``) and fails on the previous controller. With
       ``--assembled`` on the hashed netlist it finds no gate-only path from
       the lookup read crossing to the host's SRAM write registers, or from
       the host to that crossing. The netlist before the change fails it
       from ``u_lookup.read_fifo.rd_gray`` (14 registers). Top level:
       all CI cases pass, 37 direct and 39 hashed. Out of context sram_ctrl
       reaches 221.6 MHz against 218.8 MHz before (seed 1). The shell lock
       of ``u_sram`` must be written again. One replacement of ``u_sram`` on
       the lock (hashed, seed 1) was stopped after 24 minutes with 150,344 of
       186,605 arcs unrouted, so no routed figure has been taken with the
       change.
   * - R45
     - The lookup engine is placed in the central region and the ingress
       logic of each port beside its pins. In two of the eight unlocked runs
       of the third place and route (direct, seeds 2 and 3) the worst
       core_clk path crossed the die: from ``u_lookup.dec`` through the port
       select of ``dec_push`` into the decision queue of port 1 (9.26 ns,
       4 LUTs, 7.88 ns of routing), and from ``desc_expect``, one of the five
       registers of the ``lk_ready`` AND, through ``req_taken`` to the
       request enables (8.30 ns, 5 LUTs).
     - medium
     - ingress_block registers each port's decisions (a push flag and a copy
       loaded only for that port) before the queue. ``lk_ready`` is one flop
       loaded with the next values of its terms, the lookup reset from the
       synchronizer's first stage, so it equals the old AND in every cycle
       and R26 and R36 are unchanged. In ingress_block it reaches every
       request enable through one LUT, and the ports clear their offers from
       a registered ``req_taken``. A decision reaches its queue 8 ns later. Its
       credit returns a cycle later and its room is held until the release,
       so neither count can be overrun.
     - Unit: the lookup run script asserts in the synthesized netlist of both
       variants that ``lk_ready`` is the Q of one flip-flop (the previous
       lookup_top has none), the testbench checks that it changes only at a
       core_clk edge or reset, and a simulation check compares it with the
       AND of its terms in every cycle (fails when the flush term is left
       out). All pass with the reset port sweeps. Ingress: 13 of 13 pass at
       0301117. In the ingress_block netlist ``lk_ready`` reaches 152 enables and 3
       data inputs, each through one LUT. Top level at 0301117: direct 37 of 37,
       hashed 39 of 39, idle latency 1846.4 ns (direct) and 1918.4 ns (hashed).
       Out of context (``flow/ooc/run.sh``, seed 1): lookup_top hashed meets
       both clocks, core_clk at 188.64 MHz with its worst path ending at the
       ``lk_ready`` flop (5.30 ns, 6 LUTs). ingress_block gave 168.07 MHz
       before the change (a12073b), 165.59 and 164.50 MHz on the first two
       versions (paths into the statistics pick and a port's release) and
       159.59 MHz on e5a897b, whose pop flag was taken through the pick's
       carry chain. 0301117 takes it from the eligible flags and meets
       166 MHz at 172.50 MHz with no hold violation. The full design was not
       placed and routed again, so the cross-die paths themselves are not yet
       measured.
   * - R46
     - SRAM_READS, SRAM_WAIT_MAX and the context count restart at a core_clk
       or lookup_clk reset, and no register told the host that such a reset
       had happened, so a difference over a reset read as a quiet interval.
     - medium
     - RESET_SEEN (0x0009) holds a sticky bit for each of the two domains in
       reg_clk, which neither reset clears. Each internal reset drives a reset
       synchronizer in reg_clk, whose output is sampled by sync_bits, so a
       reset shorter than a reg_clk period is kept until the third reg_clk
       edge after it ends and then sets the bit. The host clears a bit by
       writing 1, and a reset at the clearing write wins. Both bits read 1
       after a reg_clk reset. No interrupt is raised.
     - Unit: host ``tb_host_block`` reads both bits after reset, pulses each
       reset for 5 ns, checks that each bit stays until cleared and that a
       write clears only its own bit, holds a reset through a clearing write,
       and sweeps a 5 ns core_clk reset across the clearing write in 7.3 ns
       steps. A reset released at most five reg_clk edges before the write
       must survive it, and later ones must not. Passes. A copy in which the
       clear wins fails the sweep, and a copy that samples core_rst_n without
       the reset synchronizer misses the 5 ns pulses. Top level:
       ``host_registers`` reads and clears both bits after setup. The top
       level connects lookup_rst_n to the host block.
   * - R47
     - A routed full design on the regioned floorplan missed core_clk on three
       egress paths. The tunnel statistics select logic ran from
       ``admit_valid`` to the address pins of all 16 statistics block RAMs,
       which are spread over the die (-1.64 ns). The descriptor block RAM of
       port 6 drove the reader's frame register over a long route
       (-0.57 ns). ``ev_ready`` reached the ingress event registers through
       the event counters' arbitration and the host read start (-0.51 ns).
     - medium
     - The selected statistics operation is registered, and each bank has its
       own read address register, loaded only for its own operations. The
       descriptor head is held in a register beside its block RAM, and the
       reader and the rewrite address take that copy. ``ev_ready`` and
       ``st_ready`` are registers in front of a two-entry buffer. The frame
       path gains no cycle. A tunnel read is acknowledged one cycle later
       and an event reaches its counter one cycle later.
     - Unit: egress ``stats_reads`` (host reads in back-to-back updates and
       admissions, each checked against the updates in arrival order) fails
       on a copy without one forward, and ``event_pressure`` (stream updates
       against accepted events, in order) fails on a buffer that accepts when
       full. ``make ready`` in ``tb/unit/egress`` fails on the previous RTL
       with all nine ready bits from LUT4s and passes now. All unit tests pass
       with seeds 1 to 3. Top level at 3bb7b91: 37 direct and 39 hashed
       cases pass, ``latency_idle`` 1838.4 and 1910.4 ns as before. Out of
       context the block reaches 172.15 MHz on seed 2 and 165.67 MHz on
       seed 3 (on the untouched rewrite table output), and the placer did not
       converge on seed 1. The full design has not been routed again.
   * - R48
     - The core half sees a new lookup epoch through its synchronizer, so a
       response of the old epoch can pass its check in the cycles before the
       engine comes up. When that response reached the engine after the
       context it names had been reused, it cleared the context's
       ``waiting`` flag. The context's own response was then discarded as
       stale and the context never retired, which stopped its port's release
       order until the next flush. With the lookup reset reaching the core
       half one edge later, the direct unit test hung in the core-then-lookup
       reset pairs.
     - high
     - Only a response of the current lookup epoch clears a ``waiting``
       flag, so a discarded response leaves every context as it was.
     - Unit: the testbench fails when a busy context has no read outstanding
       for 16 lookup_clk cycles. With the old flag clear it fails on 7 of
       seeds 1 to 12 in each variant, and on direct seeds 2, 4 and 6 of 1
       to 8 with the two-flop synchronizer of dd3b990. At 99fa404 the lookup
       run script passes both variants with seeds 1, 2 and 3, and the unit
       testbench alone passes seeds 1 to 20 in both. Top level at
       99fa404: ``reset_lookup_*``, ``reset_core_*``,
       ``first_access_lookup_*`` and ``latency_idle_*`` pass on both
       variants (5 of 5 each), ``latency_idle`` 1846.4 ns (direct) and
       1918.4 ns (hashed), both as at dd3b990. Out of context
       (``flow/ooc/run.sh``, seed 1) lookup_top meets both clocks, hashed at
       145.12 MHz lookup_clk and 190.15 MHz core_clk (147.71 and 188.39 MHz
       at dc10826), direct at 145.01 and 196.54 MHz. The worst hashed
       lookup_clk path now runs from the walk rules through the issue
       context into a ``waiting`` flag (6.89 ns, 6 LUTs).
   * - R49
     - The top level was synthesized once for both variants, with the
       default ``HASHED`` of 1, and it ties the host block's
       ``hashed_variant`` input. The direct image therefore read 1 in
       VERSION bit 0. The RTL testbench elaborates the top level per
       variant and could not see it.
     - medium
     - The top level is synthesized per variant (``build/glue_<variant>``).
       Its cells keep the same names in both, so the shell lock still binds,
       and the hashed netlist is byte for byte the one before.
     - The netlist smoke test failed on the direct netlist (``read 0001
       gave 00000101, expected 00000000 under mask 00000001``) at b87d54d
       and is run again after the fix (run record "Fifth place and
       route"). ``make shell-names`` shows the top level's 41 cells in both
       variants, and the glue ties ``hashed_variant`` to 0 in the direct
       and 1 in the hashed netlist. The smoke test is not part of CI and had
       not been run since the netlist became hierarchical and the testbench
       gained the MDIO PHY model, so the fault was first seen in ``make
       full``.
   * - R50
     - The egress block missed its one-third margin out of context
       (146.97 MHz against 166 on seed 3 at c5c458b, and the static placer
       did not converge on seeds 1 and 2). The tunnel read select ran from
       ``admit_valid`` through the host read start into the enables of the
       per-bank address registers (5 LUTs, 5.5 ns of routing), and every
       block RAM of the block fed a fabric hold register through the
       4.26 ns array clock-to-output, so any placement that put that
       register away from its RAM missed.
     - medium
     - The bank address copies load in every cycle with no enable, the
       tunnel read start is a register of its own and the host index is
       registered beside the request (a simulation check flags an index
       that changes while the request is held). The queue banks, descriptor
       queue, rewrite table and tunnel counters are ``ebr_ram`` instances,
       so each hold register is the EBR output register (0.72 ns clock to
       output); ``ebr_ram`` moved to ``rtl/common`` and gained a 1024-word
       shape of DP16KD slices. No cycle is added. The drain fence counts are
       right-sized, which removes five flops that never left zero and could
       not be placed on the lock. The paths left after that are shortened
       without a cycle: the event counter forward match is registered with
       the operation, the output beat is an AND-OR of one-hot shift and beat
       registers built a cycle ahead, the write and admission flags and the
       pulse waiting flags are registers, the egress port is decoded one-hot
       at the bus input, and the statistics held value takes a one-hot
       select compared two cycles early (fa50e2b, 4a319d6), each with a
       simulation check against the logic it replaces.
     - Unit: every egress test passes with seeds 1 to 3 at 41f36cf, the
       ingress tests pass after the move of ``ebr_ram``, and ``make ready``
       passes. Top level at 41f36cf: 37 direct and 39 hashed cases pass,
       ``latency_idle`` 1846.4 and 1918.4 ns as before (and in CI at
       a7a3854). The netlist smoke test passes on both variants with the
       output-register model (``make full`` at a7a3854). Out of
       context (heap placer, run record "Sixth place and route") the block
       met 166 MHz on seeds 1 to 4 at f893e93 (167.70 to 179.40 MHz); at
       41f36cf seeds 1 and 4 meet (176.80 and 179.69 MHz) and seeds 2 and 3
       miss by 0.04 and 0.16 ns on the event counter update and the output
       beat build. At 4a319d6 every seed of 1 to 6 meets (175.53 to
       185.43 MHz), the unit tests pass on seeds 1 to 3, the top-level cases
       pass and ``latency_idle`` is unchanged. The block was placed again
       alone on the lock (R16) at 4a319d6, and ``make full`` at 1019282 met
       every clock in both variants on seeds 1 to 4 with no hold violation
       (core_clk 133.14 to 144.70 MHz, run record "Seventh place and
       route"). The changes of fa50e2b and 4a319d6 added about 700 LUT4
       equivalents and 600 flip-flops to the block (egress notes, steps 19
       and 20).
   * - R51
     - Entropy labels, first reading. The stack [ELI, EL(S=1)] (IP over an
       LSP after penultimate-hop popping) leaves no label to look up, and the
       engine would read payload as label 0, walk up to seven payload words,
       charge a tunnel counter or forward on a payload value.
     - high
     - A stack whose entries down to S=1 are all pairs is malformed and is
       dropped by the parser as ENTROPY_MALFORMED (event 20) with no request.
     - Top level: ``entropy_edges_direct`` and ``_hashed`` send [ELI,
       EL(S=1)] and [ELI, EL, ELI, EL(S=1)], tagged and untagged, and check
       one ENTROPY_MALFORMED each and the exact SRAM read count at the pins
       (``sram_reads``). Model unit tests in ``model/tests/test_entropy.py``.
       Both pass at 300cfd5 (CI cases, ``tb/top/run_cases.sh``), and failed on the RTL before the skip.
   * - R52
     - A tagged frame [L1, ELI, EL, L2, L3, L4, L5] with no S=1 in the window
       compacts to five labels. With bottom still 7 the walk goes on into
       the two vacated slots and looks up filler, giving NO_ENTRY,
       DROP_RESULT on a tunnel counter or a wrong reason, and extra reads.
     - medium
     - A slot that compaction leaves empty is never looked up. With pairs,
       the request's bottom is the last real label, and the frame record
       marks an open stack, so a terminate there is dropped as
       TERM_NOT_BOTTOM by the release and a next ends as NEXT_AT_BOTTOM, as
       without pairs.
     - Top level: ``entropy_edges_*`` send open stacks with every result
       kind on the last real label and check the reason of release 1.0 and
       no read past the last real label. Model unit tests. Both pass at 300cfd5 (CI cases, ``tb/top/run_cases.sh``), and failed on the RTL before the skip.
   * - R53
     - Untagged [L1 .. L6, ELI, EL(S=1)] puts the EL at bytes 42 to 45,
       inside the 48 parsed bytes. The stack is eight entries, the 3-bit
       count wraps, the strip becomes 14 bytes and the frame leaves with its
       stack in front of the payload. The tagged form is malformed.
     - high
     - The window is seven entries for tagged and untagged frames alike, and
       an ELI in the last entry of the window is malformed.
     - Top level: ``entropy_edges_*`` send an ELI in entry 6, tagged and
       untagged, each dropped as ENTROPY_MALFORMED, and an ELI value in a
       payload entry below S=1, which is forwarded. Both pass at 300cfd5 (CI cases, ``tb/top/run_cases.sh``), and failed on the RTL before the skip.
   * - R54
     - Compacting a seven-entry window in each of eight parsers costs about
       225 LUT4 per port in selects and compares, against the growth limit
       of a tenth.
     - medium
     - The compaction is done once, in a module of its own after the
       ingress request arbiter (``ingress_compact``). Each parser only
       classifies its entries, counts its stack and applies the checks.
     - Synthesis: ``make units-hashed`` before (61b9fee, the RTL of
       4a319d6) and after (7000bc4, whose ingress netlist is that of 300cfd5), in
       the specification's "Parser size" table: the compaction is 180 LUT4
       equivalents once, and the unit grows by 9.1 %.
   * - R55
     - [L1, ELI, EL, L2(S=1)] with a pair counted as one entry gives a
       strip of 26 bytes against a 30-byte header, and L2 leaves in front of
       the payload.
     - high
     - An ELI and its EL are one entry each, and the strip is the Ethernet
       header plus four bytes per entry down to S=1, counted before
       compaction. The frame record carries that count, and the release
       takes the strip from it instead of the engine's popped count.
     - Top level: ``entropy_positions_direct`` and ``_hashed`` send a pair
       above, between and below real labels and two pairs in one stack,
       tagged and untagged, with every result kind on the last real label;
       every forwarded frame is compared byte for byte with the model.
       Both pass at 300cfd5 (CI cases, ``tb/top/run_cases.sh``), and failed on the RTL before the skip.
   * - R56
     - The counted seven-label hashed latency (1.97 us) leaves under 30 ns,
       less than the 80 ns measured, so a stage added for the entropy
       labels could break the limit by the count while simulation still
       passes.
     - medium
     - Any stage added to the parser or the request path goes into the
       specification's counted table, and the count must stay under 2 us.
     - Top level: ``latency_idle_entropy_*`` measure the longest accepted
       stacks with pairs and the seven-label stack; the specification's
       idle latency table. The skip adds one merged request register (8 ns), so
       the counted seven-label hashed figure is 1,989 ns; measured at 300cfd5
       1857.2 and 1856.0 ns (direct) and 1929.2 and 1928.0 ns (hashed), both
       cases pass.
   * - R57
     - If two stages are added between the header decode and the frame
       record, a minimum frame whose beats 5 to 7 arrive back to back after
       a ready stall writes its record without its lookup flag, and every
       later frame of that port takes the decision of the one before.
     - high
     - No stage is added between the decode and the record (ingress notes).
     - Top level: ``entropy_stall_*`` stall the parser so that beats 5 to 7
       of minimum frames with a pair arrive in three consecutive cycles
       (``burst_frames``), followed by frames of the same port with other
       results. A scratch parser with two extra stages failed the case with
       frames on wrong ports; the case passes on the RTL at 300cfd5. A
       simulation check in the parser compares every record's lookup flag
       with the request pushed for its frame, and fired on a broken copy.
       Unit: ingress ``entropy_burst`` passes on seeds 1 to 3.
   * - R58
     - Review of the written change: the growth limit of a tenth cannot be
       met if the unit is the eight header decoders alone. The compaction
       muxes need at least 160 LUT4 and the ELI compares at least 112,
       against 278 allowed on a base of 2,784.
     - high
     - The requirements give the parser unit 16 block RAMs, which only the
       ingress buffers account for, so the unit is the eight ingress ports
       less their imposition RAM, plus the compaction (12,446 LUT4
       equivalents at 4a319d6, limit 13,690). The header decoders alone are
       reported beside it.
     - Synthesis, as in R54. The first version of the skip (26bf668) grew
       the unit by 12.8 % and was replaced; the second grows it by 9.1 %
       (13,574 LUT4 equivalents against the limit of 13,690).
   * - R59
     - Review of the written change: growth outside the counted cells. The
       skip information must reach the compaction through the request
       queue, and the strip count and open-stack flag through the frame
       record, both distributed RAMs outside the parser.
     - medium
     - The unit of R58 contains both queues and the release. The
       specification's table also lists the whole ingress block.
     - Synthesis, as in R54.
   * - R60
     - Review of the written change: the interface table forwarded "a
       terminate on the label with S=1", which [L1, ELI, EL(S=1)] does not
       have, and did not say that the entry after an ELI is an EL even when
       its value is 7.
     - low
     - The interface document now forwards a terminate on the last real
       label at or above the S=1 entry, and says that the entry after an ELI
       is an EL whatever its value.
     - Top level: ``entropy_positions_*`` (a pair at the bottom) and
       ``entropy_edges_*`` (an EL of value 7), both pass at 300cfd5.
   * - R61
     - Review of the written change: no case read VERSION[15:8], so VERSION
       could stay 1 in release 1.1 unseen.
     - low
     - ``board_reset_*`` read VERSION whole and expect [15:8] = 2.
     - Top level: ``board_reset_direct`` and ``_hashed`` pass.
   * - R62
     - Review of the written change: the latency count did not add up. The
       idle stage rows add to 396 ns against "about 388", and the bus stages
       to 288 against 280, so the counted seven-label hashed figure is about
       1,981 ns rather than 1,973.
     - low
     - The sums are restated from the rows in the specification (stage rows
       396 ns, bus stages 288 ns, request path 64 ns with the merged request
       register), with the number of added stages that still fit (one).
     - The specification's idle latency section; ``latency_idle_*`` and
       ``latency_idle_entropy_*`` measure below the count at 300cfd5. Only
       the request-path rows were counted again from the RTL.
   * - R63
     - No case loaded the lookup engine past its rate. Seven-label minimum
       frames on all eight ports offer 83.3 M labels/s (166.7 M SRAM
       reads/s hashed), so contexts, credits, request queues and ingress
       buffers all fill at once, and a stranded context, a lost drop count,
       a reordered port or a port that never recovers would go unseen.
     - high
     - None needed. Each variant forwards at its stated limit (direct
       93.75 MHz / 8 cycles, hashed 125 MHz / 14 reads), drops the rest as
       INGRESS_OVERFLOW and recovers well inside the 50 us that the
       specification now states. The wait of new requests in every cycle a
       result is decoded costs the direct variant 1.6 % of line rate at
       seven labels and stays a known issue.
     - Top level (outside CI): ``full_lookup_overload_*`` pass at 393295e,
       with every frame forwarded byte-exact in order or counted once, all
       contexts free at the end through LOOKUP_STATUS, 11.7189 and
       8.9289 Mpps forwarded and line rate again 8.77 and 13.77 us after the
       overload (``tb/top/check_rates.py``). A copy with no loss allowed
       after the overload fails on the frames dropped after it.
   * - R64
     - PORT_CONFIG bit 0 was in no case and the model ignored it. What a
       disabled port does on receive and on transmit, and to a frame in
       progress when the enable changes, was not specified.
     - medium
     - Specified as the RTL does it, with no RTL change. The parser samples
       the enable at start of frame, so a frame on a disabled port is
       discarded with no count, no lookup and no fence entry, a frame in
       progress is handled under the enable at its start, and the transmit
       side ignores the enable. The model discards a frame on a port that is
       disabled at its start and still counts RX_FIFO_FULL at the MAC.
     - Top level: ``port_enable_direct`` and ``port_enable_hashed`` disable
       network port 1 and attachment port 6 mid-traffic and enable them
       again, with a 1500-byte frame straddling each change, while the
       other six ports and the transmit side of both ports are checked
       exactly. Both pass. The case generated from a model with the enable
       check removed fails on the RTL (frames of the disabled port expected
       and never sent). Model unit tests for both directions pass.
   * - R65
     - The configuration and staging registers had no reset, RESET#
       included. After RESET# every port kept its enable and role and
       forwarded through tables that a new driver had not written, and an
       access raised before RESET# was served afterwards.
     - high
     - A board reset input (``board_arst_n``) takes RESET# and the PLL lock
       from the net of the MAC resets, which no domain reset drives, through
       a reset synchronizer in core_clk and one in reg_clk. The glue netlist
       (``make glue-direct``) keeps every cell name and connection of
       61b9fee except that input. It clears the port
       configuration, the staged MAC words, the SRAM address and data
       phase, the staged descriptor, rewrite and imposition entries and the
       register crossing's request and acknowledge. Table memories and
       counters keep their contents, and the interface document gives the
       driver sequence after RESET#, with every port enabled last. Host
       block synthesis (``make unit-host_block``): 1,243 LUT4, 1,948
       flip-flops and 55 carry cells at 61b9fee, 1,264, 1,954 and 55 with
       the board reset. The block was placed again alone on the lock at
       9ef7400 (R16), and ``make full`` at 2103d08 met every clock on it.
     - Unit: the host testbench loads every register, shows that core,
       lookup and reg resets keep them and that board resets of 100 ns and
       5 ns clear them, and that a descriptor commit and an SRAM word held
       across the board reset are never served. Passes on seeds 1 and 2,
       and fails with the enable left out of the board reset or the
       crossing request kept through it. Top level: ``board_reset_direct``
       and ``board_reset_hashed`` drive reset_n low for 2 us mid-traffic,
       read the reset values and follow the driver sequence. Both pass,
       and fail with ``board_arst_n`` tied high (PORT_CONFIG reads 1 and 3
       after RESET#).
   * - R66
     - The PHY models ignored their reset pins and no case wrote
       PHY_CONTROL, so every case ran with both PHY sides held in reset and
       no case showed what a PHY reset does to traffic. With the models
       honouring reset, ``first_access_reg`` and ``reset_reg`` fail (RX_OK on
       port 0 reads 4 and 55 against 48 and 600), because a reg_clk reset
       returns PHY_CONTROL to 3 and stops every receive clock.
     - medium
     - The PHY models hold RXC low and the transmit monitor drops every frame
       while their side's reset pin is low. Every case writes PHY_CONTROL 0 at
       the start of setup. The reg_clk reset cases release the PHYs again
       after each reset and allow the loss until the clocks are qualified
       (until release 1.2, which keeps PHY_CONTROL through a reg_clk reset,
       R76).
       The specification gains a PHY reset section and says what a reg_clk
       reset does to traffic, and the interface document gives the release
       and the outcome of a PHY reset under traffic. No RTL change.
     - Top level: ``phy_reset`` resets the right side for 40 us in mid-frame
       on each of its ports. The cut frames count RX_ABORT, each right port
       one CLOCK_LOSS, frames sent into the reset are lost on the line and
       counted, the left side is undisturbed, and the receive sides run again
       132.1 us after the release (limit 1 ms). It passes on both variants
       and fails with 33 errors on the testbench before this change. The CI
       cases of both variants pass after the change (39 direct, 41 hashed).
   * - R67
     - No case read RESET_SEEN after a core_clk or lookup_clk reset, so
       neither the bits nor the claim that a read just after the reset finds
       its bit set had been run.
     - medium
     - ``reset_core``, ``reset_lookup``, ``reset_reg``, ``reset_in_writes``,
       ``reset_lookup_sweep`` and the ``first_access`` cases clear both bits
       in setup and read them afterwards. ``reset_core``, ``reset_lookup``,
       ``first_access_core`` and ``first_access_lookup`` also read them
       sampled 50 ns after the reset ends. No RTL change.
     - Top level: every read matches the interface document on both variants
       (1 after core_clk, 2 after lookup_clk, 3 after reg_clk, 0 after rx_clk
       and PHY resets), and the report gives each sample time. A copy of
       ``reset_core_direct`` that expects 0 in the read after the reset fails.
   * - R68
     - A descriptor commit met by a core_clk reset had not been simulated,
       and the interface document said that a commit not yet taken by the
       engine was lost without a flag, which the RTL no longer does.
     - high
     - None needed in the RTL, which keeps an accepted commit through the
       reset and serves one not yet accepted after it. The interface rows for
       core_clk and lookup_clk resets against DESC_COMMIT and the
       specification's core_clk reset row now say so.
     - Top level: ``reset_desc_sweep`` fires a core_clk reset 0.5 to 128 ns
       after the edge that offers each of 16 commits with traffic running,
       which covers the offer, the accept, the saved write, the holding
       register, the crossing and the engine write up to the done flag. Every
       field of each descriptor changes, and mixed descriptors are shown by
       the model to give other results. Passes on both variants. A copy of
       the RTL that clears the saved write on a core_clk reset fails it.
   * - R69
     - The pipeline model still had the lookup ports of release 1.0: ready
       taken in the cycle it was offered, with no lookup reset synchronizer,
       and a credit held until the release. It could not reach the case of
       R48, and planted faults 2 to 4 were left unexplained. Brought to
       release 1.1, the model found that with an SRAM latency longer than a
       crossing restart a stale response passes the core half and takes a
       response crossing entry beside the current reads of two contexts, so
       the crossing overflows.
     - medium
     - The model follows the registered ``lk_ready`` of R36 and R45, the
       credits returned by each port's decision register and the wait flag
       of R48, and a late size lets the SRAM hold its responses, which
       reaches R48. No RTL change: the SRAM controller's read pipeline is
       fixed and shorter than a restart, which keeps stale responses out of
       the response crossing. Faults 2 and 3 are shown not to act while
       every reset restarts all four crossings, and fault 4 is needed only
       when more answers are owed than a restart lasts. An owed size (one
       port of six credits, a request crossing of eight entries, a shortened
       restart) reaches that order and catches fault 4.
     - ``make model`` passes all five pipeline sizes at 5637237, and the
       late size hits the stale-response case 1,368 times.
       ``run_models.sh --faults`` catches faults 1 and 5 to 8 and fault 4 at
       the owed size, and not 2 to 4 at the main size (model note "Model
       checking"), where faults 2 and 3 are argued from the RTL not to act.
       The lookup unit testbench's new
       held-response phase reaches the same case 12 to 23 times per run and
       passes on both variants with seeds 1 to 3 with the present engine.
       With the old wait flag the direct variant fails it on seed 2 (stranded
       contexts, lookups that never drain) after passing the reset pairs.
   * - R70
     - The unit testbenches were run by hand and in no regression, and three
       of them had failed unseen. The MAC lint stopped on SYNCASYNCNET at the
       reset copies of 8e3b6a8. The MAC ``clock_stop`` test ran into its
       200 ms time-out after the first FIFO offset from 5709c16 on, because
       the crossing FIFO then kept only the address bits in ``wr_bin`` and
       the testbench's fill was off by 16 once the read pointer had wrapped.
       The egress ``make test`` failed on a clean build folder, which it did
       not create.
     - medium
     - ``make unit-tests`` runs every testbench under ``tb/unit`` (egress,
       host, ingress, lookup, MAC, SRAM) on ``UNIT_SEEDS`` (1 2 3), with the
       egress lint and ready checks and the host variant check, and fails on
       a failing step, a crash, a missing closing line, a missing tool or a
       folder under ``tb/unit`` it does not run. ``make full`` and CI run it.
       The MAC lint waives the reset copies as the design lint does, the MAC
       testbench takes the fill from the full write pointer, and the egress
       Makefile creates its folder. The MAC runner takes ``SEED``.
     - ``make unit-tests`` at 0bf2279 passes 21 of 21 steps (438 s on four
       cores with warm builds), and at 9d37986 from a clean folder in 568 s
       on four cores, most of it the ingress testbench build, so it became a
       CI stage. ``make ci`` with that stage has not been run. The first run
       of the target, at e4bb2b9, failed ``clock_stop`` on seeds 1 to 3, and
       the MAC lint failed at 61b9fee. The target fails on a scratch copy
       whose SRAM testbench expects the write done one edge late, and with
       ``iverilog`` off the path. CI has run the stage since then, and
       ``.ci/run`` at 7b0b83c passes it with 34 of 34 steps (run record "CI
       run at 7b0b83c").
   * - R71
     - The crossing checker cannot tell whether a multi-bit value through
       ``sync_bits`` is a gray code. A pointer or count that steps in more
       than one bit would pass every check and be sampled torn.
     - medium
     - ``gray_check`` (simulation only) sits beside every code that passes
       ``sync_bits``, in the code's own clock: both pointers of every
       ``cdc_fifo`` (receive FIFOs and the four lookup crossings), the clock
       monitor count, the skipped-frame count, both epochs and the stale
       count. It raises ``$error`` on a step of more than one bit, which ends
       the simulation without a result. A pointer is checked only while its
       side is up, because it is zeroed as that side drops. The crossing
       list names each ``sync_bits`` input a gray code, level bits (the
       reset-seen flags, the SPI and MDIO pins) or a single bit, and fails a
       wider one that is in neither table.
     - Top level at b5ccc62: 37 direct and 39 hashed cases pass with the
       checks. ``make unit-tests`` passes (R70). A scratch copy
       whose receive FIFO write pointer counts in binary fails
       ``smoke_short_direct`` (``check_wr_gray stepped from 00001 to
       00010``) and the MAC ``frames`` test. ``make lookup-same`` shows the
       lookup netlists of both variants unchanged against 4a319d6, and fails
       on a scratch copy with one changed condition in ``lookup_top``.
       ``make flow-checks`` passes 31 tests, and the planted probe fails on
       an unlisted 2-bit ``sync_bits``. Not covered: the four-state run and
       the netlist smoke test simulate the synthesis view without the
       checks. The committed crossing lists predate the new kinds. Later the
       host's SRAM done count, which has a synchronizer of its own, got the
       check too: ``make unit-tests`` passes 21 of 21, the host netlist is
       the same cell by cell (3,302 cells), and a scratch copy that checks
       the binary count fails the host unit testbench (``check_done_gray
       stepped from 0001 to 0010``). Under Icarus 13, ``$countones`` of a
       zero change gave 12, so the check fired on every edge there;
       ``gray_check`` now tests ``step & (step - 1)``, and the host run
       script fails on any reported error, because Icarus goes on after
       ``$error``.
   * - R72
     - Only logic cells are held to regions, so the committed lock leaves
       shell flip-flops, carry cells and block RAMs inside the lookup
       rectangle, and the spare left to each engine was assumed rather than
       counted. A larger engine could find the rectangle full.
     - medium
     - ``flow/region_report.py`` counts the rectangle's LUT4, flip-flop and
       EBR sites in a routed run as held by the shell, used by the engine or
       free, from a site census that ``flow/site_census.py`` counts once
       from the device, and ``make full`` runs it after every routed run. The figures are in the
       specification (section "Lookup rectangle occupancy"). Binding the
       shell flops into their regions before the lock is written was tried
       once and not adopted, because it cost core_clk slack in both variants.
     - ``make pnr-direct SEED=1`` and ``make pnr-hashed SEED=1`` at 6c99920
       on the lock of 1019282, reported again from the census at 784bc62:
       the shell holds 114 LUT4, 1,114 flip-flop and 2 EBR sites, and 1,825
       and 948 LUT4 sites stay free (direct, hashed). ``make flow-checks``
       shows the report failing on a missing, cut or unplaced input and on a
       missing, cut or mismatched census. The trial lock met every clock with 0.24 and 0.20 ns
       of core_clk slack against 0.55 and 0.91 ns (run record "Lookup
       rectangle sites and a flop binding trial"). ``make full`` was not run.
   * - R73
     - ``cdc_fifo`` zeroes a side's up flag and its gray pointer in one step,
       and the other side samples them through separate synchronizers. If
       the first stages resolve a cycle apart after a write side reset, the
       reader sees ``wr_up_at_rd`` high beside a pointer that is partly old
       and partly zero and pops one stale word. In ``lookup_top`` a
       lookup_clk reset could so deliver a stale decision to a port, for the
       port's oldest frame.
     - high
     - ``HOLD_POINTERS``: the write pointer loses its asynchronous reset and
       is zeroed at cycle 8 of the 16-cycle low wait, so ``wr_up`` falls
       while the pointer is steady. The four lookup crossings set it. The
       eight MAC receive FIFOs do not, because ``mac_port`` is locked in the
       shell placement and each copy would have to be placed again, so an
       rx_clk reset can still pass one stale beat to the parser (listed in
       the README known issues).
     - Unit: ``tb/unit/cdc`` with the metastability model of ``sync_bits``
       (a 10 % window and a 50 % chance, chosen to provoke the fault) pops
       17 to 29 stale words in 10,000 resets per case without the parameter
       (three listed misses) and none with it; ``bad_inputs.py`` catches 10
       of 10 broken copies. ``make unit-tests``, the lookup unit testbench
       on seeds 1 to 3 and the CI cases of both variants pass with the
       lookup crossings holding their pointers. ``make ooc`` of
       ``lookup_top`` meets its margin on seeds 1 to 4 in both variants.
       ``make full`` at 56840cc: see the run record "Place and route, ninth
       pass". The top-level testbench does not build the metastability
       model, so the stale decision itself was not shown at the top level.
       The MAC receive FIFOs follow in R74.
   * - R74
     - The eight MAC receive FIFOs still zeroed their write pointer and up
       flag in one step (R73), so an rx_clk reset near a read edge could
       pass one stale beat to a parser, which could then forward a damaged
       frame with a good FCS. The write side runs on a receive clock that
       can stop in its reset or drift.
     - high
     - The held write pointer is the only behaviour of ``cdc_fifo``
       (0e0954f). Its low wait counts write clock edges, so a clock that
       stops in the reset leaves the pointer untouched until it returns, and
       the reader has been down since the up flag fell. The lookup netlists
       are the same cell by cell (``make lookup-same`` against 56840cc).
     - Unit: ``tb/unit/cdc`` on seeds 1 to 3 with 10,000 resets per case and
       two new cases (write clock stopped around a write reset, write clock
       drifting by 2 %): 0 wrong reads with the model on and off; release
       1.1's ``cdc_fifo`` gives 7 to 35 per case with the model on; the
       three listed misses left the list; ``bad_inputs.py`` catches 11 of
       11. Top level: ``rx_port_resets_*`` (CI) builds the metastability
       model and resets every port in mid-frame by a clock stop, a 10 %
       drift and 16 forced rx_clk resets, checks every beat leaving a
       receive FIFO against the beats written since its restart, and counts
       exactly; it passes on model seeds 1 to 8 in both variants and fails on
       release 1.1's FIFO on all 16 (7 to 16 stale beats, a damaged frame
       forwarded with a good FCS). Only the forced resets show the fault,
       because a clock monitor reset asserts at a core_clk edge.
   * - R75
     - PORT_CONFIG's enable acted on receive only, so frames that results
       or imposition entries sent to a disabled port were still transmitted.
     - medium
     - The enable covers both directions (specification, Disabled port). The
       egress block refuses a frame to a disabled port at admission, ahead
       of the room check, and discards a queued one at the head, ahead of the
       rewrite check, each counted once as TX_DISABLED (event 21); a frame
       past the head check is finished, so no runt leaves. Refusal keeps the
       bus and the other ports at their rates (b38b174, 1efd4fd).
     - Top level: ``port_enable_*`` checks both directions at the pins (a
       maximum frame on the line at the disabling write leaves whole, the
       two queued behind it are discarded, later ones refused, the first
       after enabling sent), ``tx_disable_line_rate_*`` floods a disabled
       port from four ports while three others run at line rate and a fence
       completes; both fail on release 1.1's egress block and pass. Unit:
       five egress tests pass on seeds 1 to 3; ``egress_tx_drain_rate`` is a
       listed miss, because a queue of minimum frames drains at w + 5 cycles
       a frame, slower than the bus filled it. ``make ooc`` of the egress
       block meets 166.7 MHz on seeds 1 to 4 at 1efd4fd (171.53 to 180.90
       MHz).
   * - R76
     - A reg_clk reset alone returned PHY_CONTROL to 3, so both PHY sides
       went into reset and every port stopped receiving until the host wrote
       PHY_CONTROL again and the clocks were qualified (at least 131 us). The
       clock and reset plan called PHY_CONTROL "cleared", which would have
       released the PHYs instead.
     - high
     - PHY_CONTROL is reset by the host block's board reset only, like the
       port configuration, and keeps its value through a reset of any one
       domain alone (587b1e5). The specification, the interface document and
       the clock and reset plan say so in the same words.
     - Unit: ``tb/unit/host`` checks PHY_CONTROL and its pins through reg_clk
       resets of 5 ns and 3 us with either side held, 3 after the board
       reset, and a reset swept over 110 points of a PHY_CONTROL write (old or
       new value, no mixed one); 244 errors on release 1.1's host block. Top
       level: ``reset_reg_*`` and ``first_access_reg_*`` no longer write
       PHY_CONTROL after the reset, read it as 0, allow no frame loss and no
       CLOCK_LOSS; both fail on release 1.1's host block (546 frames missing
       in ``reset_reg_direct``) and pass.
   * - R77
     - Images with the held lookup pointers reported release 1.1's VERSION.
     - medium
     - VERSION[15:8] = 3 (587b1e5), so the host block was placed again.
     - Unit: ``tb/unit/host`` expects 0x0301 in the hashed run. Top level:
       ``board_reset_*`` read VERSION[15:8] = 3.
   * - R78
     - Hold was met in nextpnr's model only, which gives the global clock
       networks zero delay. The SRAM capture hold margin took the skew
       between the SRAM clock cell and the DQ input cells as zero, and the
       RGMII transmit budget assumed 0.2 ns of core_clk skew in one port.
     - medium
     - ``flow/clock_skew.py`` walks every routed clock tree in nextpnr with
       the database's pip delays, gives each clock's skew and its shortest
       same-clock register path against hold plus that skew, and the SRAM
       and RGMII skews, in ``make full`` on every run. The database has no
       delay for the spine and branch wires, so 0.30 ns of global-wire skew
       is assumed (the data sheet could not be read on this machine). A run
       fails on an unrouted clock pin or a negative margin by pair; the
       bound for any pairing, which every directly joined pair of flops
       misses by about 1 ps under that assumption, is reported and listed.
     - ``make flow-checks``: nine tests, among them a larger wire skew, an
       unrouted global net, a cut spine and broken inputs, each failing.
       ``make full`` at 4a640b8 passes the check on all eight runs: every
       margin by pair positive, the bound for any pairing missed by 0.121 ns
       on core_clk, 0.025 ns on lookup_clk and 0.001 ns on most receive
       clocks (run record "Place and route, tenth pass: release 1.2").
   * - R79
     - nextpnr-ecp5 0.11.1 routes the clocks it promotes in the order it made
       them, smallest fanout first, and reaches a block RAM clock pin only
       from globals 0 to 7. With the eight receive clocks and reg_clk ahead of
       them, core_clk and lookup_clk got globals 9 and 10 and were left
       without any route, with no message. Every full run of releases 1.0 and
       1.1 had this, so their bitstreams leave the datapath, the SRAM
       controller and the lookup engine unclocked, and nextpnr timed them
       with ideal clocks.
     - high
     - Each receive clock gets a DCCA of its own in ``mac_port`` (33c947b).
       nextpnr routes netlist buffers after its own promoted clocks, so
       reg_clk, lookup_clk and core_clk take globals 0 to 2. The eight MAC
       ports were placed again with the fix.
     - Found by ``flow/clock_skew.py`` on the eight runs of 56840cc (R78),
       which now fails a run with any clock pin unrouted. A probe with nine
       flip-flop clocks and one block RAM clock reproduced the skip, and
       routed the block RAM clock with eight others or fewer (run record "The
       MAC ports and the host block placed again on the lock"). The
       replacement run at 33c947b routes all 11 clocks.
   * - R80
     - The pin figures of the interface document came from runs made before
       the MAC ports were placed again.
     - medium
     - Read again from the release 1.2 runs by ``flow/crossings.py --io``
       and ``flow/clock_skew.py``, each figure naming its run.
     - Interface document, RGMII, SRAM, MISO and MDIO budgets, from the eight
       runs of ``make full`` at 7bc7829, whose placement and routing
       4a640b8 repeats. The SRAM read after a write is not shown free of
       contention (R86).
   * - R81
     - A shell fix must land in both variants without reclosing from
       scratch, and the MAC ports, which share one netlist, could not be
       placed one at a time because each run found the other seven without
       a lock. The first replacement also kept only 0.14 ns of core_clk
       slack, on the host block's write decode (six LUT levels).
     - medium
     - ``make replace-unit`` places several units in one run
       (``flow/floorplan_units.py``); floorplan and region files are
       unchanged against 1019282. The host block decodes its write targets
       one-hot beside the address register (5858d57). The eight MAC ports
       and the host block were placed again in one run, then the egress
       block alone, each binding every other shell cell and moving none.
     - Run record "The MAC ports and the host block placed again on the
       lock": 50,034 of 50,034 and 46,405 of 46,405 other cells bound, core_clk
       132.07 and 130.89 MHz; the lookup netlists are the same cell by cell
       as at 56840cc.
   * - R82
     - No stage may be added on the lookup latency path, which keeps about
       71 ns of the 2 us idle budget as measured.
     - medium
     - None of the changes touches the lookup path: the receive FIFO's push
       to pop time, the parser, the lookup crossings and the release are
       unchanged.
     - ``latency_idle_*`` at 500d848: 1857.2 ns direct and 1929.2 ns
       hashed measured, as in release 1.1; counted 1.93 and 1.99 us
       (specification, Idle latency).
   * - R83
     - Every changed unit must meet its one-third margin out of context.
     - medium
     - ``make ooc`` on seeds 1 to 4.
     - mac_port at 77b2576 (core_clk 189.57 to 201.86 MHz, rx_clk 234.58
       to 271.44 MHz against 166), host_block at 5858d57 (core_clk 196.04
       to 202.80, reg_clk 164.28 to 175.69 against 66.7), egress_block at
       1efd4fd (171.53 to 180.90). The lookup netlists did not change.
   * - R84
     - Release 1.2 needs its full-size run from a clean checkout.
     - medium
     - ``make full PNR_JOBS=8`` from a clean checkout of 4a640b8 with an
       empty build folder.
     - Exit 0 in 2,155 s: every clock met on all eight runs (core_clk 127.36
       to 132.59 MHz), hold 0, clock skew, crossing, path and region checks,
       eight bitstreams, 14 of 14 full-length runs and 12 of 12 rates,
       coverage 99.0 % of 2,303 lines, netlist smoke test, four-state run,
       unit tests 28 of 28 (run record "Place and route, tenth pass: release
       1.2"). The same run at 7bc7829 failed only the host unit testbench's
       build.
   * - R85
     - The README's known issues mixed current limits with how faults had
       been found or fixed.
     - medium
     - The history moved to the run records and to rows R49, R50 and R70.
     - README, Known issues.
   * - R86
     - Read again with the Trellis database's enable-to-pad delay of the DQ
       buffers (2.11 to 2.54 ns), the SRAM's DQ output enable reaches 7.79
       ns after the write data cycle in direct seed 2, and exceeds in seven of
       the eight runs the 7.5 ns by which the FPGA must release DQ before the
       SRAM drives it for a read in the next cycle. Releases 1.0 and 1.1 had
       the same (5.55 ns route and the buffer).
     - medium
     - Not fixed in release 1.2. An idle cycle between a write and the next
       read would remove the overlap at one SRAM cycle per host write; an
       output enable from an I/O register would make t_oe fixed.
     - Interface document, Data bus turnaround. Open in release 1.2 and
       mended after it (R96). The bound rests on assumed SRAM figures
       (earliest clock 2.5 ns*, tKQLZ 1.0*).
   * - R87
     - A host read of n words made n + 2 register reads, because the SPI
       slave fetched at the last dummy bit and at the last bit of every word,
       and the host block applied the read effects on every fetch. A one-word
       0x1B read of a TUNNEL +0 word latched the bytes three times, so the
       host got the bytes of a later instant than its packets, and fetches
       of LOOKUP_STATUS that were never shifted out restarted the peak. An
       incrementing read ending on a +2 word, 0x004E or 0x004F did the same
       to the next register.
     - medium
     - The slave fetches each read word at the first bit of the word before
       it (n + 1 fetches), and a fetch only records its effect. The next
       request of the transaction carries ``xfer_commit`` once the host has
       started the word, and the host block applies the recorded byte latch
       or peak restart in the first core_clk cycle that request is seen, so a
       +1 word fetched behind a +0 word returns that word's bytes. The peak
       restarts from the highest count since the fetch (interface document,
       Host SPI port and Concurrent requests).
     - Top-level ``read_tunnel_fixed``, ``read_peak_fixed``,
       ``read_tunnel_burst`` and ``read_peak_burst`` in both variants, and the
       host unit testbench's sweep of 0x0B and 0x1B reads of 1 to 4 words at
       TUNNEL +0, +1, +2 and 0x004E to 0x0050 with CS# raised before and after
       the next word's first bit (144 transactions). All fail on 4a640b8 (31
       transactions with errors in the sweep) and pass at da8eed8.
   * - R88
     - LOOKUP_STATUS kept its context peak through RESET#, because the peak
       register had no reset, so it read 0x00000800 after RESET# where the
       register map gives 0.
     - medium
     - The board reset clears the peak and the pending read effects.
     - Top-level ``peak_board_reset`` in both variants and the host unit
       testbench's peak after a 100 ns and a 5 ns board reset: fail on
       4a640b8, pass at da8eed8.
   * - R89
     - The parser's simulation check of the frame record took the previous
       frame's request flag for a frame of one beat, so a fragment after a
       labeled frame stopped the simulation with "frame record lookup flag 0,
       request pushed 1" although the datapath was right.
     - medium
     - The flag of the end beat ignores the previous frame when the same beat
       starts the frame. Simulation code only, so the netlists do not change.
       The other simulation checks that test sof or eof (``mac_tx`` and the
       parser's decode check) were read and take no flag of the previous
       frame.
     - Top-level ``fragment_after_request`` in both variants and the ingress
       unit test ``fragment`` (one-beat fragments of 0 to 8 bytes after 18
       labeled frames): fail on 4a640b8, pass at da8eed8.
   * - R90
     - The planted-fault runner looked for a row's text only at its recorded
       line, so ``draw`` dropped rows whose line had only moved and ``run``
       passed with them counted as neither caught nor missed. Row 2, a listed
       equivalent fault, left the table that way while its text was still in
       the file.
     - medium
     - Each row is placed by its text and its occurrence among equal lines,
       and the recorded line follows it. A row that cannot be placed fails
       the stage. Equivalent rows stay listed and are not run. Row 2 is back,
       and the table's comments give why rows 3, 8 and 9 left.
     - ``tests/flow/test_mutants.py`` in ``make flow-checks``: eight cases,
       all failing with the runner of 4a640b8 and passing now. ``make
       mutants``: faults 1, 4, 5, 6, 7, 10 and 11 caught, row 2 listed as
       equivalent.
   * - R91
     - Ten places in the interface document, the specification, the clock
       and reset plan and the MAC port note left a reader guessing or did not
       match the design: IRQ bit 2, frames cut by a stopped receive clock, the
       CS# high time, the read of an OUT_OF_RANGE step, the RESET# low time
       and a busy fence at RESET#, the least receive gap, false carrier,
       LOOKUP_STALE across RESET#, where SRAM_WAIT_MAX starts counting and the
       SPI synchronizers.
     - medium
     - Documents corrected; the design is unchanged. Reading the RTL for
       them also corrected the write and read order of one SRAM word (reads
       go first until the write has waited 61 cycles).
     - Read against the RTL named in each passage; no test was added.
   * - R92
     - The host block changes need a placement on the lock and the
       one-third margin out of context.
     - medium
     - ``make replace-unit UNIT=u_host`` at a5e1ac6: 62,298 of 62,298 other
       shell cells bound, none moved, core_clk 128.77 MHz (+0.23 ns, in the
       ingress block); floorplan and region files unchanged.
     - Run record "The host block placed again for the read-effect commit";
       ``make ooc`` host_block on seeds 1 to 4: core_clk 196.27 to 215.56
       MHz, reg_clk 159.16 to 172.03 MHz. ``make lookup-same``: same.
   * - R93
     - The fixes after release 1.2 need their full-size run from a clean
       checkout, and the host block's new placement moves the routes of the
       SPI, MDIO, IRQ# and PHY reset pins that the interface document
       budgets.
     - medium
     - ``make full PNR_JOBS=8`` from a clean checkout of da8eed8 with an
       empty build folder. The pin figures of the interface document were
       read again from its eight runs with ``flow/crossings.py --io`` and
       ``flow/clock_skew.py``.
     - Exit 0 in 1,901 s: every clock met on all eight runs (core_clk 129.57
       to 133.08 MHz), hold 0, clock skew, crossing, path and region checks,
       eight bitstreams, 14 of 14 full-length runs and 12 of 12 rates,
       coverage 99.1 % of 2,333 lines, netlist smoke test, four-state run,
       unit tests 28 of 28 (run record "Place and route, eleventh pass").
       The SPI and MDIO budgets keep positive margins (MISO 20.1 ns, MDIO
       read 61.7 ns); the SRAM turnaround t_oe is 7.56 to 7.73 ns against
       7.5 ns in all eight runs, still open (R86).
   * - R94
     - A RESET# with lookups in flight could leave a context count from before
       it in LOOKUP_STATUS. The lookup_clk half of the count's toggle
       handshake had no reset, while the core half restarted with its
       acknowledge at 0. A count sent and not yet taken at the reset was then
       taken as new after the release, and the peak, just cleared by the
       board reset, took it too, so the register read 0x200 to 0x500 after
       about one RESET# in five. A core_clk reset alone did the same, and a
       lookup_clk reset alone showed the old count for up to 60 ns after its
       release.
     - medium
     - The handshake has no reset on either side, so it runs on through every
       reset and never breaks. The core half has a reset synchronizer of its
       own (``u_status_reset``), asserted by a reset of either domain. From
       the assertion the count reads 0, and after the release the first two
       counts taken are dropped. The third was loaded at least six lookup_clk
       edges after the release, when the engine has freed every context
       (clock and reset plan, Resets). A simulation check in
       ``lookup_top`` fails a count shown after a reset that the engine has
       not had since it freed its contexts; it fails on the handshake of
       c1318ad.
     - Top-level ``peak_reset_in_flight`` in both variants (sixteen RESET#
       pulses with lookups in flight, LOOKUP_STATUS 0 after each) fails on
       c1318ad after 5 of 16 resets and passes at 11ce409. The lookup unit
       testbench's context count reset sweep (768 resets with 6 to 14
       contexts in use) fails on c1318ad in every kind, on seeds 1 to 3 in
       both variants (RESET# 93 to 109 of 256, core_clk reset alone 320 of
       320, lookup_clk reset alone 192 of 192), and on the first form of the
       mend (19ff306), which left a lookup_clk reset alone uncovered, in 192
       of 192 of that kind. It passes at 11ce409 on seeds 1 to 3 in both
       variants.
   * - R95
     - The context count mend changes the lookup engine's netlist, which needs
       its one-third margin out of context and a full-size run on the
       unchanged shell lock, and the new routes move the pin figures that the
       interface document budgets.
     - medium
     - ``make ooc`` for ``lookup_top`` in both variants and ``make full
       PNR_JOBS=8`` from a clean checkout of e5e89c9 with an empty build
       folder. No shell unit was placed again, and the floorplan, region and
       lock files are those of dba428b. The pin figures were read again from
       the eight runs with ``flow/crossings.py --io`` and
       ``flow/clock_skew.py``.
     - Out of context, seeds 1 to 4: core_clk 167.50 to 199.92 MHz against
       166, lookup_clk 143.93 to 158.30 MHz against 125. ``make full``: exit
       0 in 2,481 s, every clock met on all eight runs (core_clk 128.67 to
       132.98 MHz), hold 0, 65,718 of 65,718 shell cells bound, clock skew,
       crossing, path and region checks, eight bitstreams, 14 of 14
       full-length runs and 12 of 12 rates, coverage 99.1 % of 2,346 lines,
       netlist smoke test, four-state run, unit tests 28 of 28 (run record
       "Place and route, twelfth pass"). MISO margin 20.1 ns, MISO release
       70.4 ns, MDIO read margin 61.4 ns; the SRAM turnaround t_oe is 7.43 to
       7.98 ns against 7.5 ns, above it in seven of the eight runs, still
       open (R86).
   * - R96
     - One fabric flop (``dq_drive``) enabled all 36 DQ buffers through a
       fan-out route and an inverter LUT per pin, which every new layout laid
       anew. At e5e89c9 that route took 2.58 to 5.44 ns, and with the
       database's 2.54 ns from T to the pad t_oe reached 7.98 ns (hashed seed
       3), so after a write the FPGA drove DQ 0.48 ns into a read's data at
       the SRAM, past the 7.79 ns listed for release 1.2 (R86).
     - medium
     - Each DQ bit has a pin cell (``sram_dq_cell``) whose output, enable and
       input registers sit in the pin's I/O logic. The enable is an OFS1P3BX
       whose output reaches only the T input of its BB, which nextpnr packs as
       the tristate register, loaded from a flop of its own (``dq_release``)
       in step with ``dq_drive``. The cycle timing is unchanged, and t_oe is
       0.76 ns of register, 0.05 ns of dedicated wire and the buffer in every
       layout. ``flow/turnaround.py`` runs in ``make full`` on every run and
       fails a run whose largest t_oe is not below 7.5 ns.
     - ``flow/turnaround.py`` fails the runs of e5e89c9 (hashed seed 3, 7.98
       ns, MISSED) and passes the SRAM controller's placement at 9c4cba0
       (3.355 ns on every bit). Its flow tests (15, in ``make
       flow-checks``) pass, among them a doctored route that misses and a
       falling-edge enable, which the first form of the check passed. The
       SRAM unit testbench, which now watches the pin cells' enables at the
       board, passes at all three delay corners. Out of context, sram_ctrl
       hashed seeds 1 to 4: 211.91 to 239.46 MHz against 166.
   * - R97
     - The pin cells change the SRAM controller's netlist and move the DQ
       buffers from the top level into it, so the controller must be placed
       again on the lock, and every route, the pin figures among them, is
       laid anew. The first full run after the mend failed to build the
       netlist smoke test and the four-state run, which had no usable model of
       the new buffer and tristate register.
     - medium
     - ``make replace-unit UNIT=u_sram`` at 9c4cba0 on the lock of e5e89c9,
       with the floorplan and region files unchanged. A locked unit's lock is
       written again without the lines of cells no longer in the design, so
       the top level's lock lost 116 such lines (the DQ buffers, their I/O
       logic and inverters, and eight receive clock buffers replaced
       earlier). ``tb/netlist/ecp5_models.v`` models TRELLIS_IO, OFS1P3BX and
       BB. The pin figures were read again from the eight runs.
     - Replacement run: 64,923 of 64,923 other shell cells bound, none moved,
       core_clk 133.30 MHz (run record "The SRAM controller placed again for
       the DQ pin cells"). ``make full PNR_JOBS=8`` from a clean checkout of
       935c2f8: every place and route check passed, both netlist simulations
       failed to build (exit 2). From a clean checkout of fe74643: exit 0 in
       1,718 s, the same routed designs byte for byte, every clock met on all
       eight runs (core_clk 128.68 to 133.40 MHz), hold 0, 65,684 of 65,684
       shell cells bound, clock skew (receive clocks -0.001 ns at worst for
       any pairing), crossing and turnaround checks (t_oe 3.355 ns in every
       run), path and region reports, eight bitstreams, 14 of 14 full-length
       runs and 12 of 12 rates, coverage 99.1 % of 2,349 lines, netlist smoke
       test, four-state run, unit tests 28 of 28 (run record "Place and route,
       thirteenth pass"). MISO margin 19.9 ns, MISO release 70.2 ns, MDIO read
       margin 61.7 ns.
   * - R98
     - The ingress parser rewinds its buffer write pointer to the start of
       the frame (``frame_start``) when it drops a frame, and loads that
       start only when a frame closes. Without its reset value the start
       keeps its old value through a core_clk reset or RESET#, while the
       write pointer and the release restart at 0. If the first frame that a
       port closes after the reset is one the parser drops, the write pointer
       moves to the old start, the frames after it are written there, and
       the release reads them from 0, so they leave with the bytes of older
       frames. The hashed CI cases passed with that fault, because none sent
       a parser drop as the first frame after a reset.
     - high
     - No RTL change, the reset value is in place. The case
       ``reset_first_drop`` resets core_clk alone and then the board, and
       the first frame of every port after each reset is a parser drop
       (NOT_MPLS, TTL_EXPIRED, ENTROPY_MALFORMED, FCS_ERROR, RUNT, a one-beat
       fragment, RX_ABORT or OVERSIZE, a different kind per port). The four
       frames after it must leave whole, and every count is exact. The fault
       is row 12 of the planted faults (operator ``remove-reset``, entered
       with ``flow/mutants.py add``), so ``make mutants`` runs it in CI.
     - ``reset_first_drop_direct`` and ``_hashed`` pass at b0c4375 and in
       CI at dabc3cc, where row 12 is caught by ``reset_first_drop_hashed``
       after 41 hashed cases passed (the runner stops at the first failing
       case). At a32110b, on the cases of
       fcc4aca, ``flow/mutants.py run --only 12`` found the row missed. Both
       cases fail with the fault in a scratch copy (the scoreboard finds frames with
       old bytes on the egress ports, then the transmit MAC stops on an
       underrun). With the fault the other 57 hashed CI cases pass, and the
       direct ones were not run. Scratch cases with one drop kind on one port
       fail with the fault for every kind above after both resets, on
       network port 1 and attachment port 5, and pass without it.
