MPLS label termination engine specification
===========================================

The engine sits between eight RGMII gigabit PHYs and one 1M x 36 pipelined
no-bus-latency SRAM on an LFE5U-85F-8BG381. Every port has its own MAC, parser
and ingress buffer. Frames from network ports carry an MPLS label stack, which
one iterative lookup engine resolves against tables in the SRAM. Frames from
attachment ports get a label stack from the imposition table of their port.
Released frames cross one 64-bit egress bus into per-port egress queues, where
the rewrite header is prepended and the frame is sent.

Two images are built from one source. The top-level parameter ``HASHED``
selects the direct-indexed (0) or the hashed (1) lookup engine. Everything
else is the shell, and it is identical in both images. Types, sizes and
register addresses are defined once in ``rtl/common/mpls_pkg.sv``. What the
host, the PHYs and the SRAM see at the pins and registers is given in the
interface document.

Rates and budgets
-----------------

All figures assume eight ports at exactly 1 Gb/s. Frame lengths include the
FCS. A frame of L bytes occupies L + 20 byte times on its line and carries
L - 4 bytes on the egress bus, because the FCS is removed at receive.

Frame and bus rates
~~~~~~~~~~~~~~~~~~~

==============================  ==========================================  ====================
Figure                          Derivation                                  Value
==============================  ==========================================  ====================
Frame rate per port             10^9 / (84 x 8)                             1.488 Mpps
Aggregate frame rate            8 x 1.488 Mpps                              11.90 Mpps
Bus, 65-byte frames             8 beats, 8 x 1.471 Mpps x 8                 94.1 M/s (75.3 %)
Bus, 69-byte frames             9 beats, 8 x 1.404 Mpps x 9                 101.1 M/s (80.9 %)
Bus, 1529-byte frames           191 beats, 8 x 80.70 kfps x 191             123.3 M/s (98.6 %)
Bus, 1533-byte frames           192 beats, 8 x 80.49 kfps x 192             123.6 M/s (98.9 %)
==============================  ==========================================  ====================

The bus load of a frame of L bytes is 8 x ceil((L - 4) / 8) / (L + 20). It is
largest for frames of 8k + 5 bytes and grows with k, so the worst case is a
1533-byte frame at 98.9 %. With sources at +100 ppm against core_clk at
-100 ppm it is 98.93 %. The arbiter therefore switches frames with no idle
cycle, and the round-robin gives every port its share.

The requirements give about 106 M beats/s for 65-byte frames. We keep that
figure as stated. It counts nine beats per frame, which holds when the FCS
travels on the bus, and it is not the worst case. Counted the same way, a
1529-byte frame takes 192 beats and 99.2 % of the bus. On our bus a 65-byte
frame takes eight beats and a 1529-byte frame 191.

Imposition writes the labels over the end of the customer's Ethernet header,
so an imposed frame is exactly as long on the bus as on its ingress line. The
architecture's imposed case (1533-byte frames lengthened to 1545 bytes, 194
beats, 99.9 %) does not arise, and a 1533-byte imposed frame is the same
192-beat, 98.9 % case as a labeled one. The frame grows only at its egress
port, on the labeled side, where the requirements count line rate.

SRAM and lookup load
~~~~~~~~~~~~~~~~~~~~

============================  ============================================  ==========
Figure                        Derivation                                    Value
============================  ============================================  ==========
Labels resolved               11.90 Mpps x 3                                35.7 M/s
SRAM reads, direct            one per label                                 35.7 M/s
SRAM reads, hashed            two per label, as an unsplit pair             71.4 M/s
Host writes                   156 K words/s, three cycles each              0.5 M/s
Read budget                   0.70 x 125 MHz                                87.5 M/s
Hashed use of the budget      (71.4 + 0.5) / 87.5                           82 %
Lookup issue                  35.7 M/s of 93.75 M/s, one label a cycle      38 %
Context allocation            11.9 M/s of 46.9 M/s, one every other cycle   25 %
Release drain                 11.9 M/s of 31.25 M/s, one every 3 cycles     38 %
Request arbiter               11.9 M/s of 62.5 M/s, one every other cycle   19 %
============================  ============================================  ==========

A host write costs three SRAM cycles because a write never follows a read
within two cycles. In the FPGA short-read alignment paper by McVicar, Hoshino,
La Torre, Reh, Ruzzo and Hauck (Sections 3.8 and 4), index lookups in external
memory are limited by the rate of memory operations, and keeping several reads
in flight is the remedy. The same holds here, so the engine keeps up to 32
walks in flight and issues a read in every free cycle.

One iteration (issue, SRAM read and decode) takes about 205 ns in the direct
variant and 214 ns in the hashed one at idle, counted from the RTL in the
table below. The testbench measured about 198 ns and 208 ns. Queueing at the SRAM adds little at 57 % of its cycles. By Little's
law a three-label walk holds its context for about 0.70 us, so 11.9 Mpps need
about 9 of the 32 contexts. A port holds a credit from its request until the
decision arrives, about 0.8 us for three labels at idle, or 1.2 of its 8
credits. A frame that then waits for the bus holds no credit, so the longest
bus wait sizes the frame records and the decision queue instead (see Longest
bus wait).

=============================================================  ===============  ===============
Iteration step                                                 Direct           Hashed
=============================================================  ===============  ===============
issue pipeline to the read crossing                            4 lookup cycles  4 lookup cycles
read crossing synchronizer to SRAM issue                       3 core cycles    3 core cycles
SRAM address register, four-cycle read, input cell, response   8 core cycles    9 core cycles
core half response register and crossing write                 2 core cycles    2 core cycles
response crossing synchronizer and take                        3.5 lookup       3.5 lookup
response pipeline to loop (retire takes 3)                     2 lookup cycles  2 lookup cycles
total                                                          about 205 ns     about 214 ns
=============================================================  ===============  ===============

Lookup overload
~~~~~~~~~~~~~~~

Line rate is required for stacks of up to three labels. Deeper stacks are
accepted at any rate, and the engine then runs at its own limit. Minimum
frames with seven labels on all eight ports at line rate offer 83.3 M labels/s
(166.7 M SRAM reads/s in the hashed variant), which is more than either
variant can take.

A new request is taken only in a lookup_clk cycle in which no result is
decoded, so that the result compare stays off ``req_ready``. A walk of n labels
decodes n results, so a frame costs n + 1 cycles of the engine and not n. The
SRAM limits the hashed variant first.

==========================  ===============================  ==================
Figure                      Derivation                       Value
==========================  ===============================  ==================
Direct, seven labels        93.75 MHz / 8 cycles per frame   11.72 Mpps (98.4 %)
Direct, three labels        93.75 MHz / 4 cycles per frame   23.4 Mpps
Hashed, seven labels        125 MHz / 14 reads per frame     8.93 Mpps (75.0 %)
Hashed, three labels        125 MHz / 6 reads per frame      20.8 Mpps
==========================  ===============================  ==================

Without the wait, a request could take the issue slot of a result that
retires, and the direct variant would reach 13.39 Mpps with seven labels, above
line rate. In the hashed variant the wait costs nothing at seven labels,
because the SRAM is busy in every cycle.

A frame that finds its port's request queue full, or no room in its ingress
buffer, is dropped and counted once as INGRESS_OVERFLOW. Every other frame is
forwarded, and each port keeps its order. A port holds at most 16 undecided
lookups (8 credits and 8 queued requests), so 128 seven-label lookups are left
when the overload ends. They drain within 128 x 14 / 125 MHz = 14.3 us in the
hashed variant and 128 x 8 / 93.75 MHz = 10.9 us in the direct one. New
three-label frames arrive meanwhile at 57 % and 51 % of the three-label limits,
so the queues they leave shrink geometrically, and the total stays below
14.3 us / (1 - 0.57) = 33 us. We therefore require that every port transmits
at line rate again within 50 us of the end of an overload.

The ``full_lookup_overload`` cases offer seven-label minimum frames back to back
on all eight ports for 1.008 ms, each port terminating to its neighbour, and
then three-label frames for 302 us. A frame that starts before 50 us after the
overload may be dropped, and every later frame must leave. The per-port sum of
forwarded frames and INGRESS_OVERFLOW drops is exact, every other drop counter
reads zero, and LOOKUP_STATUS reads no context in use at the end. The figures
below come from ``tb/top/run_cases.sh --jobs 2
tests/cases/full_lookup_overload_*`` and ``tb/top/check_rates.py`` at 393295e.
The forwarded rate is taken from 100 us into the overload to its end, and the
request figures count lookup_clk cycles over the same window.

=================================================  ===============  ===============
Figure                                             Direct           Hashed
=================================================  ===============  ===============
Forwarded during the overload                      11.7189 Mpps     8.9289 Mpps
Share of the offered 11.90 Mpps                    98.46 %          75.02 %
INGRESS_OVERFLOW drops per port (of 1950 frames)   14 or 15         367 or 368
Line rate again after the overload                 8.77 us          13.77 us
Peak contexts in use                               17               32
Cycles with a request waiting at the engine        87.5 %           90.5 %
Held by a decoded result alone                     75.0 %           14.6 %
Held by a retiring result alone (slot unused)      10.5 %           3.0 %
Held by no free context                            0.0 %            66.3 %
Held by the allocation of the cycle before         12.5 %           9.5 %
=================================================  ===============  ===============

Both variants forward exactly at their limits, and the eight ports share the
rate evenly (1207 or 1208 frames each in the hashed variant). In the direct
variant the issue slot of a retiring result went unused in 10.5 % of cycles.
Requests taken in those slots would have covered the 1.6 % of line rate that
seven-label stacks miss.

Idle latency
~~~~~~~~~~~~

Latency is counted from the last bit of a frame on RXD to the first bit of the
output frame (the destination address, after preamble and start delimiter) on
TXD. The figures are counted from the RTL register by register, and the
``latency_idle`` cases measure them in simulation.

A frame whose decision is known before its end passes these stages. Every
frame of more than about 300 bytes has its decision by then, even with seven
labels.

=====================================================================  ===========
Stage                                                                  Time
=====================================================================  ===========
MAC receive (input cell, end of RX_DV, FCS check, end beat written)    24 ns
receive crossing FIFO and stream output register                       36 ns
parser input register, frame record written and queued                 24 ns
release (load, decide, resolve, slot)                                  24 ns
egress bus (pick, switch, four read stages, bus register)              64 ns
egress input registers, descriptor with the first payload beat         48 ns
header build (head copy, pop, entry read, check, two words, build)     96 ns
MAC transmit (output registers, preamble and start delimiter)          80 ns
total                                                                  396 ns
=====================================================================  ===========

For a minimum frame the lookup runs after the frame has ended. Its request is
decoded about 28 ns before the last bit is received, and it then passes the
request queue, arbiter, offer register and merged request register (64 ns),
the request crossing (32 ns), n iterations, the release buffer and decision
crossing (71 ns) and the decision register, decision queue and release
(48 ns) before the bus stages above (288 ns). That is about 475 + 205 n ns in
the direct variant and 475 + 214 n ns in the hashed one, n being the number
of labels looked up. The merged request register is the one stage that the
entropy-label skip adds (see Entropy labels). An entropy-label pair costs no
iteration. The EBR output register of the ingress
buffer and the held descriptor head of the egress port each add one core_clk
cycle (8 ns). The table gives the count. The sums were restated with the
entropy-label skip (the stage rows add to 396 ns and the bus stages to
288 ns), and of the rows only the request path was counted again from the RTL.
The ``latency_idle`` cases report only their largest latency, that of a
seven-label frame, and the ``latency_idle_entropy`` cases that of their
longest stacks with pairs (three pairs over one label, two pairs with three
labels, one pair under five labels) and of a seven-label stack. In the CI
cases of both variants at commit 300cfd5 (``tb/top/run_cases.sh`` on every
case but the full-length ones and the self-test) they were 1857.2 and
1856.0 ns (direct) and 1929.2 and 1928.0 ns (hashed), against 1846.4 and
1918.4 ns in release 1.0. The merged request register adds 8 ns, and the
receive clocks now start when the PHYs leave reset, so their phase against
core_clk differs as well.

=========================  ==============  ==============
Labels on a 64-byte frame  Direct          Hashed
=========================  ==============  ==============
1                          0.70 us         0.71 us
3                          1.11 us         1.13 us
7                          1.93 us         1.99 us
largest measured           1.86 us         1.93 us
=========================  ==============  ==============

The limit of 2 us holds with about 0.9 us to spare for stacks of up to three
labels. A seven-label stack on a minimum frame keeps 11 ns by the count
(1,989 ns hashed), so neither the iteration nor the request path may grow.
One more 8 ns stage would still fit the count with 3 ns left, and two would
not. A frame that waits behind traffic is not at idle and may take longer.

Any stage that the parser or the request path gains must be entered in the
tables above, and the counted seven-label hashed figure must stay below
2 us.

Buffer depths
~~~~~~~~~~~~~

=========================  ================  ==================================================
Buffer                     Depth             Reason
=========================  ================  ==================================================
receive crossing FIFO      16 beats          with the stream output register and its spare it
                                             absorbs 18 beats (1.15 us) while the parser holds
                                             ``rx_ready`` low. Otherwise it holds only the
                                             beats still in the synchronizer.
ingress buffer             512 beats         one maximum frame waiting (192) plus what arrives
                                             while seven other ports send maximum frames
                                             (7 x 192 cycles, 168 beats) plus 2 us of lookup
                                             (32 beats) is 392 beats
frame records              32                21 frames held at the end of the longest bus wait,
                                             see below
decision queue             32                as many as the records. A room count per port
                                             keeps requests from outrunning it, so it never
                                             fills
lookup credits             8                 lookups in flight per port, from the request
                                             leaving to the decision arriving
request queue              8                 parsed requests waiting for a credit or the
                                             arbiter
lookup request crossing    16                written at most every other core_clk cycle and
                                             read at most every other lookup_clk cycle
lookup decision crossing   16                written at most every third lookup_clk cycle
SRAM read and response     32 each           one entry per context, because the response
crossings                                    crossing cannot be back-pressured
egress queue               1536 words        eight aligned maximum frames (8 x 192 words) from
                                             eight sources at 1/8 of line rate
egress descriptor queue    256               a 1536-word queue holds at most 192 frames of
                                             60 bytes, so admission is limited by words only
=========================  ================  ==================================================

Longest bus wait
~~~~~~~~~~~~~~~~

A port whose frame is ready waits for the frames that the round-robin serves
before it. The arbiter renews its choice every other cycle until four beats of
the current frame remain and then holds it. The worst case is a port whose
frame becomes ready just after that point, with the frame already chosen from
the port that follows it in the round-robin order. It then waits for the rest
of the current frame, the chosen frame and one frame from each of the other six
ports. Every port is served once per round, so no port goes twice ahead of it.

=========================================  =========================  ==========
Step                                       Derivation                 Cycles
=========================================  =========================  ==========
rest of the current frame                  choice held at four beats  4
frame already chosen                       1532 bus bytes             192
one frame from each of six other ports     6 x 192                    1152
slot flag, pick and switch registers                                  3
longest wait                               10.81 us                   1351
=========================================  =========================  ==========

The ingress unit test ``bus_wait`` builds this case with seven phases of the
waiting port against the others and measured a longest wait of 1347 cycles.

The release is in arrival order, so a frame is held for its lookup and then for
the bus. With sources at +100 ppm and core_clk at -100 ppm a minimum frame
arrives every 83.98 cycles. At the end of a 1351-cycle wait whose frame took
2 us for its lookup (250 cycles), 20 frames have ended behind it, so the port
holds 21 complete frames, each with a record and a decision. We size the
records and the decision queue at 32, about half again as many. A frame whose
decision has arrived holds no credit, so the 8 credits only cover lookups in
flight. At idle a port has about 3 in flight (2 us of lookup at 0.67 us per
frame). A lookup may take 5.4 us before requests queue and 10.8 us before the
request queue is full and a frame is dropped as INGRESS_OVERFLOW.

A second long wait cannot follow at once. The other ports receive their next
maximum frames 1556 byte times after the last ones, and in the 205 cycles
between the two rounds the port sends the 20 frames it holds and the 3 that
arrive meanwhile (184 cycles). With frames of 65 to 1536 bytes the port holds
fewer frames and more beats, which the ingress buffer covers as given above.

The lookup side is unchanged by this. A port still has at most 8 lookups in
flight, so the 8-entry release buffer of each port and the request and decision
crossings keep their sizes. A port whose frames wait for the bus now keeps
issuing, so all eight ports can have 8 lookups in flight at once, 64 against 32
contexts. The engine holds the rest back through the request crossing and
``lk_ready``, as before.

Block RAM
~~~~~~~~~

The counts come from the unit notes and the out-of-context run of every unit.
No whole-design figure is quoted here.

=======================================================  =====  ==========  ======
Memory                                                   Count  EBR each    Total
=======================================================  =====  ==========  ======
receive crossing FIFO (distributed RAM)                  8      0           0
ingress buffer, 512 x 72                                 8      2           16
imposition table, 512 x 36                               8      1           8
egress queue, three banks of 512 x 64                    8      6           48
rewrite table, 512 x 72                                  8      2           16
egress descriptor queue, 256 x 32                        8      1           8
tunnel statistics, 4096 x (32 + 40)                      1      16          16
lookup context store, descriptors and release buffers    1      8           8
total                                                                       120 of 208
=======================================================  =====  ==========  ======

The architecture budgeted 166. The difference is the MAC crossings in
distributed RAM (32 EBR), a smaller lookup engine (16) and no block RAM in the
SRAM controller and host block (6).

Pins
~~~~

======  =====  ============================================================  ====  ========
Side    VCCIO  Use                                                           Pins  Bank I/O
======  =====  ============================================================  ====  ========
left    2.5 V  PHY 0 to 3 (4 x 12), MDC, MDIO, PHY reset, 25 MHz reference   52    65
right   2.5 V  PHY 4 to 7 (4 x 12), MDC, MDIO, PHY reset                     51    67
top     3.3 V  SRAM (36 DQ, 20 address, CLK, CE#, WE#, ADV/LD#)              60    60
bottom  3.3 V  host SPI (4), IRQ#, RESET#, configuration flash (5)           11    13
======  =====  ============================================================  ====  ========

That is 174 of the 205 user pins. The top side is full.

Clocks and resets
-----------------

=============  ==================  ================================================
Clock          Frequency           Logic
=============  ==================  ================================================
rx_clk[0..7]   125 MHz +/-100 ppm  RGMII receive, MAC receive, receive FIFO write
core_clk       125 MHz (PLL)       MAC transmit, datapath, egress, SRAM, counters
lookup_clk     93.75 MHz (PLL)     lookup engine and its side of its crossings
reg_clk        50 MHz (PLL)        SPI host port, reg_clk registers, MDIO
=============  ==================  ================================================

The PLL takes the 25 MHz reference with its VCO at 750 MHz and output dividers
6, 8 and 15. No SRAM capture clock is used (see the SRAM interface budget in
the interface document).

Every domain has its own reset synchronizer (asynchronous assertion, three-flop
release). The board reset pin, the PLL lock and, for each rx_clk domain, its
clock monitor feed them. A reset of one domain alone does the following.

=============  ================================================================
Domain         Effect of its reset alone
=============  ================================================================
rx_clk[p]      The port's partial frame is dropped. It counts RX_ABORT or
               nothing by the rule given under PHY reset, with the reset in
               place of the clock stop. The receive FIFO restarts on both
               sides. Other ports are unaffected.
core_clk       Every ingress buffer, egress queue and decision queue is
               cleared, and frames in them are lost without counting. Accepted
               SRAM writes complete first. An accepted imposition commit writes
               all four words of its entry through the reset, and an accepted
               rewrite commit is written in the cycle after it. An accepted
               descriptor write is kept and written once the lookup crossing
               runs again. All crossings to rx_clk, lookup_clk and reg_clk
               restart, and the lookup engine frees every context. Every
               receive side is held in reset until its clock has been
               qualified again (16 windows, 131 us), while transmit resumes
               12 cycles after the reset. Counters keep their contents, but
               updates in flight are lost. SRAM_READS and SRAM_WAIT_MAX are
               the exception and restart at zero. A register access whose
               acknowledge was not yet raised is served again after the
               reset.
lookup_clk     All contexts are freed. Frames waiting for a decision get a drop
               decision with reason LOOKUP_RESET and are counted. Descriptors
               are kept, and a descriptor write accepted before the reset is
               written after it.
reg_clk        The SPI transaction in progress is abandoned, and SCK is
               ignored until CS# has been seen high. A transaction whose CS#
               falls after the reset ends is served, if CS# was high at the
               end of the reset. SCRATCH, IRQ_STATUS, IRQ_ENABLE and SRAM_DONE
               are cleared. PHY_CONTROL keeps its value, so the PHYs and
               every port carry on. A register access already raised towards
               core_clk completes whole or not at all.
=============  ================================================================

No port accepts a transfer while the logic behind it is in reset. Every crossing
port presents not-ready from the moment either side enters reset until both
sides have restarted.

The port configuration, PHY_CONTROL, the SRAM address and data phase and the
staged descriptor, rewrite and imposition entries keep their values through a
reset of any one domain alone, so traffic and a half-staged entry survive it.
They start at their reset values after configuration and return to them at a
board reset. The table
memories and the counters have no reset at all.

Board reset
~~~~~~~~~~~

RESET# low, or the PLL losing lock, resets every domain at once. The same
condition also reaches the host block's board reset input (``board_arst_n``)
from the net that resets the MACs, which no domain reset drives, through one
reset synchronizer in core_clk and one in reg_clk. That board reset returns
these to zero:

* the port configuration of every port (disabled, network role, table 0,
  source MAC 0) and the staged MAC words,
* PHY_CONTROL, to 3, which holds both PHY sides in reset,
* the SRAM address and data phase,
* the staged descriptor, rewrite and imposition entries and their indices,
* the context peak of LOOKUP_STATUS and the read effects still to be applied,
* the request, acknowledge and synchronizers of the register crossing, so an
  access raised before RESET# is abandoned and never served.

Together with the reg_clk registers that every reg_clk reset clears, every host
register then reads its reset value of the interface document. LOOKUP_STATUS
reads 0 until lookups start again, because the context count restarts with
the reset and shows no count that the engine handed over before it. The descriptors
in the lookup engine, the rewrite and imposition tables, the external SRAM, the
event and tunnel counters and LOOKUP_STALE keep their contents.

We chose this over a driver sequence that overwrites a surviving configuration,
because a driver that starts after RESET# cannot know what the previous
software left in the registers, and a port left enabled would forward traffic
through stale tables before the driver reached it. With every port disabled,
no frame is received and no table is read until the driver has rewritten the
entries it uses and enabled the port, as the interface document sets out. The
table memories are not cleared, because that would need a clearing pass in the
lookup engine and the egress block, whose netlists are unchanged, and the
driver rewrites them anyway. A domain reset alone still keeps the
configuration, because it is a recovery inside running equipment (a clock
fault, a lookup flush) after which traffic must resume without the host. The
crossing request is cleared only together with the staged data, so the board
reset cannot serve a commit of half-cleared data.

Crossing FIFOs
~~~~~~~~~~~~~~

All frame and lookup crossings use ``cdc_fifo``, with gray pointers, two-flop
synchronizers and a restart handshake. The write side leads. It raises its up
flag only with its pointer at zero and after seeing the read side down, and the
read side comes up only after it has seen the write side go down and up again.
Either side dropping makes the other drop and zero its pointer, so a pointer
that survived a reset is never compared with a fresh one. The write side stays
down for 16 cycles and retries after 255 cycles without a start. A reader of a
frame FIFO discards words up to the next start of frame after every restart.

The read side's copy of the writer's up flag resets high. Only a low really
sampled from the write side then counts as seen, so a read-side reset shorter
than the writer's reaction time cannot bring the reader up against a writer
that has not restarted.

Every crossing holds its write pointer through a reset and zeroes it at cycle 8
of the low wait. A reset then drops the up flag while the pointer is steady, so
a first synchronizer stage that resolves late cannot show the reader a running
crossing with a pointer that is partly old and partly zero, which would pop a
stale word. The low wait counts write clock edges, so a receive clock that
stops during its reset leaves the pointer untouched until it returns, and the
reader has been down since the up flag fell.

Frame stream
------------

Inside core_clk frames move as 64-bit beats (``beat_t``). A beat carries data
with byte 0 of the frame in bits 63:56, start and end flags, the number of
valid bytes in the end beat (0 means 8) and, on the end beat, a receive status
(OK, FCS, RUNT, OVERSIZE or ABORT). Beats never carry the FCS.

A frame of 64 to 1536 bytes is accepted. A shorter frame is a runt. A longer
frame is cut when its 1537th byte arrives, and the MAC delivers its first 1532
bytes with status OVERSIZE and discards the rest.

MAC
---

Receive converts RGMII (IDDRX1F, data centre-aligned by the PHY's internal
delay) to bytes, strips the preamble and start delimiter, checks the FCS and the
length, removes the four FCS bytes, packs eight bytes per beat and writes the
receive FIFO (16 beats). The end beat carries exactly one status, taken in this
order:

#. ABORT, when RX_ER was seen before the end or the cut,
#. OVERSIZE, when byte 1537 arrived,
#. RUNT, when the frame had fewer than 64 bytes,
#. FCS, when the FCS check failed,
#. OK.

A runt therefore wins over a bad FCS, and an over-length frame is OVERSIZE
whatever its FCS.

The line cannot be stalled. When a beat must be written and the receive FIFO
is full, the frame is cut and its end beat (ABORT) is written as soon as there
is room. A frame whose start delimiter arrives while that end beat still waits
is skipped whole. The MAC counts such frames in a four-bit gray counter in
rx_clk that no reset clears, and core_clk turns every step of it into one
pulse, which counts RX_FIFO_FULL on the port. Frames skipped while core_clk is
in reset are not counted, like every other frame lost to that reset.

On the core_clk side the stream leaves through a two-entry skid, the output
register and a spare. ``rx_ready`` is a register in the parser and only enables
the output register, and the beat and ``rx_valid`` are registered again in the
parser, so no logic path crosses between the MAC and the ingress port. With
``rx_ready`` low the port absorbs 18 beats before it cuts a frame.

Transmit takes beats from the egress queue, pads the frame to 60 bytes, appends
the FCS, and sends preamble, start delimiter and a 12-byte gap through ODDRX1F
with TXC edge-aligned. Once a frame has started its beats must arrive in time.
The egress side guarantees this, because a frame is started only when it is
wholly queued or arriving faster than the line drains it.

Clock monitor
~~~~~~~~~~~~~

A free-running 12-bit gray counter in each rx_clk is sampled in core_clk. Every
window of 1024 core_clk cycles its advance is compared with 1024 +/- 20 counts
(+/-2 %, so +/-1 % sources pass). A window out of tolerance marks the clock bad
at once and holds the port's rx_clk domain in reset. After 16 consecutive good
windows (131 us) the port is released. Detection takes at most two windows
(16.4 us) and recovery at most 148 us, well inside the 1 ms of the
requirements.

A qualified clock that leaves its window counts one CLOCK_LOSS, however long it
stays bad. A clock that fails while it is still being qualified, for example in
the 131 us after a core_clk reset, is not counted.

PHY reset
~~~~~~~~~

PHY_CONTROL drives one reset pin per PHY side, and its reset value 3 holds both
sides in reset after configuration and the board reset until the host writes 0.
A reg_clk reset alone keeps PHY_CONTROL, like the port configuration, because a
fault on the management side must not take the data path down. A PHY in reset stops RXC, takes nothing from its
transmit pins and does not answer on MDIO. The engine sees the reset of a
running side as a clock loss on each of its four ports:

* A qualified clock counts one CLOCK_LOSS, within two windows (16.4 us).
* The frame in progress when RXC stopped ends as RX_ABORT once 16 bytes after
  its start delimiter have arrived, and can otherwise be lost without a count.
  A frame whose last byte came fewer than three RXC cycles before the stop can
  also end as RX_ABORT.
* Frames that the PHY would have sent during the reset and the qualification
  after it never arrive and are not counted.
* The receive side runs again 131 us to 148 us after RXC returns.
* Transmit goes on, so a frame sent to a port whose PHY is in reset counts
  TX_OK and is lost on the line.

The other side and its ports are not affected, and RESET_SEEN does not change.

Parser and ports
----------------

Each port has a role set by the host, either network or attachment.

* On a network port, a frame whose EtherType (after at most one 0x8100 tag)
  is 0x8847 is sent to the lookup engine. Any other frame is dropped as
  NOT_MPLS. A malformed entropy-label stack is dropped as ENTROPY_MALFORMED,
  and a frame whose first real label has TTL 0 or 1 as TTL_EXPIRED, both
  without a lookup.
* On an attachment port, every frame goes to imposition, whatever its
  EtherType. The VLAN tag, if any, selects the imposition entry.

PORT_CONFIG bit 0 enables both directions of a port. The parser samples the
enable, the role and the top table at each start of frame, so a frame is
handled whole under the configuration in force when its first beat reaches the
parser. The transmit side is given under Egress queue and rewrite.

=====================================  =============================================
Situation                              Outcome
=====================================  =============================================
Frame starts on a disabled port        Discarded in the parser. It is not stored,
                                       gets no lookup or imposition, is not waited
                                       for by a drain fence and counts no event,
                                       whatever its receive status.
Port disabled during a frame           The frame is finished and forwarded or
                                       dropped as on an enabled port.
Port enabled during a frame            The frame is discarded whole.
Frame sent to a disabled port          Dropped as TX_DISABLED on that port, at
                                       admission or at the head of its egress
                                       queue, and never transmitted.
Port disabled during a transmission    The frame is finished, so no runt leaves.
Receive MAC of a disabled port         Keeps running. RX_FIFO_FULL and CLOCK_LOSS
                                       are still counted, and the clock stays
                                       qualified, so enabling the port takes effect
                                       at the next start of frame.
=====================================  =============================================

The transmit MAC of a disabled port sends idle between frames as usual, so the
PHY keeps its link.

The parser sees the first 48 bytes. For an MPLS frame it takes the seven stack
entries that follow the Ethernet header (the window, from byte 14 untagged or
18 tagged), the window index of the first entry with S=1 (``bottom``, 7 when
none of the seven has it) and the TC of the first real label. Entropy-label
pairs are removed before the request reaches the lookup engine, as given
below. The lookup request (``lookup_req_t``) is issued when byte 48 has
arrived and the frame goes on. A frame of 48 bytes or fewer before its FCS is
shorter than the minimum frame, so it gets no lookup and is dropped as a runt. A port has at most 8 lookups in
flight, counted from the request leaving to its decision arriving, and at most
32 decisions waiting for release. Up to 8 parsed requests wait in its request
queue. A frame that finds the request queue full is dropped as
INGRESS_OVERFLOW.

A network frame meets the parser drops in this order, and the first that
applies is counted:

#. NOT_MPLS, when the EtherType is not 0x8847,
#. ENTROPY_MALFORMED, when the stack is malformed (see Entropy labels),
#. TTL_EXPIRED, when the first real label has TTL 0 or 1,
#. INGRESS_OVERFLOW, when the request queue is full.

Entropy labels
~~~~~~~~~~~~~~

An ingress LSR may place an entropy label indicator (ELI, the reserved label
value 7) followed by one entropy label (EL) below a label of the stack, as The Use
of Entropy Labels in MPLS Forwarding (RFC 6790) describes in Section 4, Data
Plane Processing of Entropy Labels. The pair only spreads load across paths
and means nothing to this engine, so the parser skips it. A pair is never
looked up and costs no SRAM read, and the lookup request and the engine are
the same as without pairs.

Each parser classifies the entries of its window from entry 0 down.

==========================================  ================================
Entry i                                     Kind
==========================================  ================================
i > bottom                                  payload, never classified
entry i - 1 is an ELI                       EL, whatever its value (even 7)
value 7 and not an EL                       ELI
any other                                   real label
==========================================  ================================

The first real label is the first entry that is neither ELI nor EL. Its TTL is
checked and its TC goes into the frame record as the frame's traffic class.
The TTL and TC of an ELI or EL are ignored. Reserved label values other than 7
are real labels and are looked up like any other.

A stack is malformed, and the frame is dropped as ENTROPY_MALFORMED with no
lookup request, in these cases:

====================================================  ============================================
Stack                                                 Example
====================================================  ============================================
the bottom entry is an ELI (an ELI with S=1)          [L1, ELI(S=1)]
bottom is 7 and entry 6 is an ELI                     [L1 .. L6, ELI, EL(S=1)], tagged or untagged
bottom is below 7 and every entry down to it is an    [ELI, EL(S=1)], [ELI, EL, ELI, EL(S=1)]
ELI or an EL
====================================================  ============================================

When bottom is below 6, entry 6 is payload and an ELI value there does not
make the stack malformed. A stack with bottom at 7 that is not malformed always
holds a real label, because seven entries of pairs alone would put an ELI in
entry 6.

The compaction is done once, in the shared request path after the ingress
request arbiter, and not in each parser. The real labels of entries 0 to
bottom (0 to 6 when bottom is 7) keep their order and move to request slots
0 to n-1, n being their number. Each port queues its requests with one ELI
flag per entry and the bottom after compaction, and registers the source
entry of every slot from the head of its queue. The arbiter registers the
merged request, which is one core_clk cycle on the request path (see Idle
latency), and one AND-OR per slot then moves the labels on the way into the
lookup request.

============================================  ==========================================================
Stack                                         Request
============================================  ==========================================================
no ELI in entries 0 to bottom                 the window as it is, with bottom (7 stays 7)
pairs, S=1 in the window                      n real labels, bottom n-1
pairs, no S=1 in the window                   n real labels, bottom n-1, and the frame record is marked
                                              as an open stack
============================================  ==========================================================

With S=1 on an EL (a pair at the bottom), the last real label above the pair
ends the stack, so it is slot n-1 as well. Slots n to 6 are never looked up
and their contents are free.

An open stack ends as a stack with no S=1 in the window does without pairs. A
next on slot n-1 is NEXT_AT_BOTTOM from the engine. A terminate on slot n-1
comes back as a forward, and the release drops the frame as TERM_NOT_BOTTOM
instead, without a tunnel count. Either way the frame counts exactly one
reason and reads no label past slot n-1.

A forwarded frame loses its whole stack, pairs included, because a terminate is
only taken on the bottom label. Its strip is therefore counted from the window
before compaction, an ELI and an EL being one entry each (see Egress bus). For
[L1, ELI, EL, L2(S=1)] that is 14 + 16 = 30 bytes untagged.

The line rate targets hold with pairs as well. A minimum frame with three real
labels and one pair carries five entries (20 bytes) and costs three label
reads, the same as a three-label frame, and it must pass on every port at line
rate with no loss.

Parser size
~~~~~~~~~~~

The requirements size the label-stack parser with its TTL and class checks as
eight units with 16 block RAMs between them. The only block RAMs of that part
of the design are the two of each ingress buffer, so the unit is, in this
design, the eight ingress ports (``u_ingress.g_port[p].u_port``, parser,
ingress buffer, request, record and decision queues, events and release) less
their imposition table, which belongs to label imposition, together with the
shared compaction in the request path. The compaction is a module of its own
under ``u_ingress`` so that it can be counted. The entropy-label skip must grow
the unit by less than a tenth. We also give the ``ingress_parser`` instances
alone and the whole ingress block beside it, because the change lands mostly
in the parsers and in the request path.

The figures come from ``make units-hashed`` (hierarchical ``synth_ecp5
-noflatten`` of the whole design, counted by ``flow/unit_utilization.py
build/units_hashed/units.json --depth 4``) at commit 61b9fee. The ingress and
common RTL there is the same as at 4a319d6, so the figures are those of
release 1.0. LUT4 equivalents count a CCU2C as two LUT4 and a distributed RAM
as six. The imposition table is one block RAM and no LUT per port.

The second pair of columns is the same command at 7000bc4, which carries the
skip.

============================================  =========  ======  ===  =========  ======  ===
Cells                                         4a319d6                 7000bc4
--------------------------------------------  ----------------------  ----------------------
\                                             LUT4 eq    FF      EBR  LUT4 eq    FF      EBR
============================================  =========  ======  ===  =========  ======  ===
eight ingress ports less the imposition RAM   12,446     11,608  16   13,394     11,640  16
shared compaction (``u_ingress.u_compact``)   0          0       0    180        0       0
unit                                          12,446     11,608  16   13,574     11,640  16
unit, limit after the skip                                            13,690
one ``ingress_parser``                        348        476     0    421        488     0
eight ``ingress_parser``                      2,784      3,808   0    3,368      3,904   0
whole ``u_ingress``                           14,650     13,395  24   15,768     13,594  24
============================================  =========  ======  ===  =========  ======  ===

The unit grows by 1,128 LUT4 equivalents (9.1 %), inside the limit by 116,
and by 32 flip-flops. The parsers grow by 73 LUT4 equivalents each (21 %),
for the stack scan, the closed-form checks of the decode beat and the bottom
after compaction. Each port also gains the slot sources of its queue head
(about 25 LUT4), a 156-bit request queue (149 before, one more DPR16X4) and a
40-bit frame record (36 before, two more DPR16X4), while its release loses
the VID compare of the imposition index. The merged request register sits in
``u_ingress`` outside the unit. Counted whole, the ingress block grows by
1,118 LUT4 equivalents (7.6 %).

Ingress buffer and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port stores its frames in a 512 x 72 ingress buffer in arrival order. A
frame that does not fit is cut and dropped as INGRESS_OVERFLOW. The head frame is
released only when it is complete, its status is OK and its decision is known.
A frame with bad status is dropped with its status's reason even when its
lookup said drop, and the lookup's decision is consumed and ignored. Releasing
in arrival order per port keeps frames with the same ingress port and top label
in order whatever their iteration counts.

A frame's outcome is decided by its receive status first, then by a parser
drop, and last by the lookup or imposition result. A forward decision for a
frame whose record is marked as an open stack is taken as a TERM_NOT_BOTTOM
drop. Exactly one drop reason is
counted for a dropped frame, and a frame with good receive status also counts
RX_OK.

Lookup engine
-------------

The two variants use the two table forms of the short-read alignment paper by
McVicar et al. (Section 3.1, Index Construction). The direct variant is a
directly indexed table like their pointer table, with an entry for every
possible index whether it is used or not, so its size is fixed by the index
width. The hashed variant is like their second table of <key, value> pairs,
where an entry is used only when its stored key matches the key looked up.

Interfaces
~~~~~~~~~~

``lookup_top`` has all its shell-side ports in core_clk and contains its four
crossings (requests in, decisions out, SRAM reads out, SRAM data in). Its port
list is the same in both variants.

=================  =====  ==========================================================
Port               Dir    Meaning
=================  =====  ==========================================================
lk_valid/ready     in     ``lookup_req_t`` from the shell's request arbiter
dec_valid/ready    out    ``lookup_dec_t``, in arrival order for each ingress port
sram_rd_*          out    ``sram_rd_req_t``, one read or a pair in the hashed variant
sram_rsp_*         in     ``sram_rd_rsp_t``, one per request, tag echoed
desc_wr_*          in     descriptor write, 62 bits in one cycle
ctx_in_use         out    contexts allocated, for status
=================  =====  ==========================================================

Contexts and order
~~~~~~~~~~~~~~~~~~

There are 32 contexts. A request takes a free context, which holds the port, a
sequence number, the label window, the current table, the window index and the
iteration count. One label is issued per lookup_clk cycle. When the SRAM data
return the context either loops with the next label and table or retires with a
decision into its port's release buffer (8 entries, indexed by sequence
number), and each release buffer drains in sequence order. A context is not
reused until its last read has returned.

Every SRAM read tag carries the context number and the epochs of lookup_clk
and core_clk. An epoch register is not cleared by its own domain's reset. The
core_clk epoch advances when its reset is released. The lookup_clk epoch
advances each time the engine comes up after a flush, every reset included, so
a crossing that restarts without a reset cannot let an old response reach a
context either. A response whose epochs do not match the current ones, or
whose context has since been freed, is discarded and counted. A discarded
response leaves its context untouched. The core half sees a new lookup epoch
a few cycles late, so a response of the old epoch can reach the engine after
its context has been reused, and it must not end the wait of the new read.

The epochs are four bits, so a stale response would be taken as current only
if it reached the engine's check 16 advances of the lookup epoch after its
tag was made. That cannot happen, because a read is in flight for a shorter
time than 16 advances take.

* A read waits in the read crossing behind at most 31 others. The SRAM
  controller takes one read or pair at least every two cycles, and an urgent
  write delays it by at most three cycles in 64, which with the synchronizer
  gives at most 70 core_clk cycles. The SRAM pipeline and the core half's
  response register add 10, and the response crossing, popped in every
  lookup_clk cycle, at most 36 lookup_clk cycles with the engine's input
  register. The longest flight is therefore 80 x 8 ns + 36 x 10.67 ns, about
  1.02 us.
* The epoch advances only when all four crossing ends run after one of them
  has stopped. A stopped crossing holds its write side down for at least 17
  cycles of its clock before it restarts, so two advances are at least
  17 x 8 ns = 136 ns apart, and 16 advances take at least 15 x 136 ns, about
  2.04 us.

The margin is a factor of two even in this worst case, which assumes a
crossing restart that leaves the other crossings running. Every reset restarts
all four crossings, and a restart drops what the crossing holds, so after a
reset only reads already inside the SRAM pipeline, at most 10 core_clk cycles
from the check in the core half, are still in flight. The core_clk epoch
cannot wrap either, because a core_clk reset also clears the SRAM controller's
read pipeline. The lookup unit testbench follows every read from the read
crossing to the engine's check and fails if 16 advances come between them, or
if two advances come less than 17 core_clk cycles apart.

The core_clk half of the lookup crossings tracks outstanding requests per
port. When lookup_clk goes not-ready it stops popping the decision crossing,
holds ``lk_ready`` low and answers each outstanding request in order with a
LOOKUP_RESET drop.

``lk_ready`` and ``desc_wr_ready`` see the lookup reset through a three-flop
synchronizer in core_clk, so they change only on core_clk edges and the shell
and the core half always agree about a transfer. The logic behind both ports is
the core half, which runs on core_clk and is not in reset. Ready can stay high
for the first three core_clk edges after ``lookup_rst_n`` asserts (four when the
first stage misses the assertion), and never later. The registered ``lk_ready`` is
loaded from the second stage and ``desc_wr_ready`` reads the third, so the two
ports see the reset at the same edge and no logic reads the first stage. A request accepted then is
counted as outstanding and answered with LOOKUP_RESET, and a descriptor write
accepted then is kept as below. An earlier version gated ready with an
asynchronously asserted reset, which could be resolved differently by the shell
and by the core half within the routing skew of the ready nets, and so lose or
repeat a request (design review R36).

An accepted descriptor write is kept in the core half until the engine reports
that it has written it, by toggling a flag that crosses through a two-flop
synchronizer. The write is sent again after every restart of the engine and
survives a core_clk reset, so a reset of either domain never loses an accepted
descriptor write. Writing the same descriptor twice is harmless.
``desc_wr_ready`` stays low while a write is kept, for about a dozen core_clk
cycles when the engine runs.

The lookup engine is placed in the centre of the die and each ingress port
beside its pins, so both directions of the boundary between them start at a
register.

* ``lk_ready`` is one register in the core half. It is loaded with the next
  values of the terms it stands for (the synchronized lookup reset, taken from
  the synchronizer's first stage, the engine state, the holding register, the
  flush and a waiting descriptor write). It therefore has the value of their
  AND in every cycle and falls on the same edge after ``lookup_rst_n``
  asserts. A simulation check compares the two in every cycle.
* In ingress_block ``lk_ready`` reaches the enables of ``lk_req``,
  ``lk_valid`` and ``fetched`` through one LUT, and the ports clear their
  offers from a registered copy of ``req_taken``.
* Each ingress port registers its decisions (a push flag and a copy of the
  decision) before its decision queue, so a decision reaches the queue one
  core_clk cycle after the core half hands it over. ``dec_ready`` is high in
  every cycle after reset, so the engine is never held by this.

The credit of a decision comes back to its port in that later cycle, so the
port counts a lookup as in flight for one cycle longer than the core half does,
and the core half still never sees more than 8 from one port. The room in
the decision queue is taken with the request and given back only when the
release consumes the decision, so a decision in the register keeps its room
and the queue cannot overflow.

Walk
~~~~

Starting at request slot 0 with the table of the port's top label, each
iteration reads the entry for ``labels[i]`` in the current table and acts on
its result code. The request holds the real labels only (see Entropy labels),
so ``bottom`` and ``i`` below count request slots, not window entries.

============  ===========================================  =============================
Result        Condition                                    Outcome
============  ===========================================  =============================
next t        i < bottom and i < 6                         i = i + 1, table t
next t        i == bottom, or i == 6                       drop NEXT_AT_BOTTOM
terminate     i == bottom                                  forward, popped = i + 1
terminate     i != bottom (including bottom = 7)           drop TERM_NOT_BOTTOM
drop c        any                                          drop DROP_RESULT, counter c
empty         slot empty, or no bucket holds the label     drop NO_ENTRY
============  ===========================================  =============================

A descriptor with valid clear, or a direct label at or above the table size,
ends the walk as OUT_OF_RANGE. The step still spends its read (a pair in the
hashed variant) at the address that the descriptor gives for the label, and
SRAM_READS counts it like the read of any other step. On every drop decision
the egress port and the rewrite index are zero, the counter index is the drop
result's counter or zero, and ``popped`` is the number of labels read (0 for
LOOKUP_RESET). The engine never iterates more than seven times and never reads
payload as a label.
``popped`` does not set the strip of a forwarded frame.

Result code
~~~~~~~~~~~

==========  ==========  =====================================================
Bits 15:14  Kind        Payload
==========  ==========  =====================================================
00          empty       none
01          next        table id in bits 5:0
10          terminate   egress port in bits 11:9, rewrite index in bits 8:0
11          drop        counter index in bits 11:0
==========  ==========  =====================================================

Unused payload bits are written as zero and ignored.

Table descriptor
~~~~~~~~~~~~~~~~

There are 64 descriptors (``table_desc_t``), each with a base word address (20
bits), a size (21 bits), a seed (20 bits, hashed only) and a valid bit.
Addresses wrap modulo 2^20.

Direct variant
~~~~~~~~~~~~~~

A word holds two 18-bit slots, label ``2k`` in bits 17:0 and label ``2k+1`` in
bits 35:18 of word ``base + k``. A slot is ``{2'b00, result}``. Size is the
number of labels covered, and a label at or above it is OUT_OF_RANGE. One read
resolves one label.

Hashed variant
~~~~~~~~~~~~~~

A word is one bucket, with the label in bits 35:16 and the result in bits 15:0.
A region is two halves of ``size`` words each, size a power of two. For label
``x`` the buckets are ``base + (h0(x) & (size-1))`` and ``base + size + (h1(x)
& (size-1))``, read as a pair that no write splits. A bucket hits when its
result is not empty and its label equals ``x``. Bucket 0 wins when both hit.

Each hash has three stages. Bit j of the seeded stage is the parity of ``x &
(BASE[k][j] ^ (seed & SEEDED[k][j]))``. Every nibble of that result then passes
through a fixed 4-bit S-box (the one of the PRESENT block cipher), and bit j of
``hk`` is the parity of the substituted value under ``MIX[k][j]``. The constants
are drawn by ``model/hash_constants.py``, which also writes
``rtl/common/mpls_hash_pkg.sv``. No multiplier is used.

Three properties decide this form.

* The seed selects which label bits enter each XOR, not a constant added to
  the result. A constant would move every bucket by the same amount and keep
  every collision, so a new seed must change which labels collide.
* The S-box makes the hash non-linear. With two linear hashes the pair of
  bucket indexes is a linear function of the label, and a large region falls
  apart into many small independent sub-tables. The model measured a first
  insertion failure at 20 % load for halves of 65,536 words with linear hashes
  and about 55 % with the S-box stage.
* The seeded stage has full rank for every seed. It is the matrix
  BASE x (I + N x diag(seed)), where BASE and MIX are drawn to full rank and N
  is strictly triangular in a fixed order of the label bits. The second factor
  is then unit triangular for every seed, and SEEDED = BASE x N keeps the
  gated form above. Every seed therefore makes each hash a bijection of the
  20-bit label, and the host may use any seed.

The first bit in the order of N has no effect on its hash, which is seed bit 8
for h0 and seed bit 13 for h1. Every seed bit changes at least one of the two
hashes. A group of three labels that share both buckets under one seed cannot
be placed at all, and the host then chooses another seed and reloads the
region.

Imposition
----------

Each port has 128 imposition entries of 144 bits (``imposition_entry_t``), four
36-bit words in one EBR of 512 x 36, the widest single-EBR shape. An untagged
or priority-tagged frame uses entry 0 and needs ``vid_tagged`` clear. A frame
tagged with VID v (v != 0) uses entry ``v[6:0]`` and needs ``vid_tagged`` set
and ``vid == v``. A mismatch, a clear valid bit or a count of 0 drops the frame
as IMPOSITION_INVALID.

The entry is read at release as one unbroken four-cycle burst through the
table's single arbitrated port, and a host commit is written through the same
port as one unbroken four-cycle burst, so a header is built from the whole old
or the whole new entry. The labels (count 1 to 3, label0 outermost, S set on
the last, TC and TTL from the entry) overwrite the last 4 x count bytes of the
customer's Ethernet header in place, so the frame keeps its length on the bus.
Its descriptor then strips ``h - 4 x count`` bytes, h being 14 or 18. The
traffic class of an imposed frame, and so the PCP of its egress tag, is the
entry's TC.

Egress bus
----------

The bus is a pipelined 8:1 round-robin multiplexer of whole frames, one beat per
core_clk cycle, broadcast to every egress queue with ``bus_desc_t`` on the first
beat. The descriptor holds the egress port, the length in bus bytes, the strip
length, the rewrite index, the traffic class, the tunnel counter index and the
fence generation. The arbiter switches from one frame to the next with no idle
cycle. The bus never stalls.

=================  =========================================================
Frame              Strip length
=================  =========================================================
terminated         L2 header (14 or 18) + 4 x (bottom + 1), bottom before compaction
imposed            L2 header - 4 x count
=================  =========================================================

Egress queue and rewrite
------------------------

Each port has a 1536 x 72 egress queue (6 EBR), a 256-entry descriptor queue (1
EBR) and a 512 x 72 rewrite table (2 EBR), each read through the EBR output
register, as are the tunnel counters (4 x 1024 x 72, 16 EBR). A frame of L bus bytes takes
ceil(L / 8) queue words. It is admitted on its first beat only if they fit, and
is otherwise dropped as EGRESS_FULL on the egress port. The descriptor queue
cannot fill first, because the words hold at most 192 frames.

The egress side removes ``strip`` bytes, prepends the rewrite header and hands
the frame to the MAC. The header is the entry's destination MAC, the port's
source MAC, an 802.1Q tag with PCP = traffic class and the entry's VID when
enabled, and the EtherType of the entry. A clear valid bit drops the frame as
REWRITE_INVALID. Transmission starts as soon as the beat holding the first byte
after the strip is queued, at most five beats after the first, because that
byte can decide the EtherType.

ET_IP_VERSION gives 0x0800 when the first payload nibble is 4 and 0x86DD when
it is 6. Any other nibble, or a frame with no payload byte, cannot be typed, so
the frame is dropped as REWRITE_INVALID.

Disabled port
~~~~~~~~~~~~~

The egress block samples the enable bit of PORT_CONFIG in two places, and a
frame it stops counts TX_DISABLED once on its egress port.

* At admission, a frame whose egress port is disabled is not queued. This
  check comes before the room check, so such a frame never counts
  EGRESS_FULL.
* At the head of the queue, a frame of a disabled port is read out of the
  queue without being sent, before its rewrite entry is checked, so it never
  counts REWRITE_INVALID.

A frame whose first beat has gone to the MAC is always finished. When a port
is disabled its pins therefore fall quiet at the end of the frame in
progress, and the frames already queued are discarded one after another at
the head. When it is enabled again, the next frame to reach admission is
queued and sent, and so is any queued frame that reaches the head after the
write. A frame admitted just before the write can meet either setting at the
head, and which one is free.

A disabled port takes its frames off the bus at the bus rate like any other
port. Admission refuses them, so the bus cannot fill its queue, and it never
holds back the bus or another port. The head discards the queued frames
without waiting for the MAC, a frame of w words in w + 5 cycles, so a full
queue of minimum frames empties within 2,496 cycles of the disabling write and
a drain fence waits no longer than that for it. Frames dropped as TX_DISABLED
leave their fence generation when they are dropped.

Counters
--------

Event counters are 32 per port, 32 bits wide and wrapping, indexed by
``event_e``. Each port has its own counter memory and event stream, so the
ports never queue behind each other for one memory port. Tunnel counters are
4096 entries of 32-bit packets and 40-bit bytes, also wrapping.

* A forwarded frame counts on its tunnel counter when it is admitted to its
  egress queue, with its length in bus bytes. A terminated frame uses counter
  ``{egress port, rewrite index}``, and an imposed frame the entry's counter.
* A frame dropped later as REWRITE_INVALID, or as TX_DISABLED at the head of
  its queue, has already counted on its tunnel counter and keeps that count.
  A frame refused at admission as TX_DISABLED or EGRESS_FULL does not count
  on it.
* A DROP_RESULT frame counts on the result's counter at release, also in bus
  bytes.
* A frame skipped whole at a full receive FIFO counts RX_FIFO_FULL on its
  ingress port and nothing else, because it never reaches the parser.

The event stream of each port and the drop statistics stream enter the egress
block through a two-entry buffer whose ready is a register, because the
ingress ports are placed apart from the counters. A buffered event or update
keeps its order within its stream and is never lost or counted twice, but it
is counted after any host read, pending egress pulse or admission that meets
it.

Drain fence
-----------

Every frame is tagged with the fence generation current when its start of
frame enters the parser, and the count of frames in flight is kept per
generation from that moment until the frame leaves its egress MAC or is dropped
anywhere. A fence request flips the generation and completes when the old
generation's count reaches zero. That covers frames whose lookup or imposition
read began before the request, wherever they wait (lookup engine, release
buffers, ingress buffers, bus, egress queues). A second request while one is
busy is ignored.

The generation flips only after every SRAM word accepted before the request has
been written. The host block holds the request until then, so the host may
write FENCE straight after the word that switches a result. Without the wait, a
switch word still queued behind lookup reads would let a frame that starts
after the flip read the old result while carrying the new generation, and the
fence would not wait for it.

To retarget a label the host writes a new rewrite or imposition entry at a free
index, switches the SRAM result to it, requests a fence, and frees the old index
when the fence completes.

A core_clk reset completes a busy fence and a request still held for SRAM words
alike, and IRQ bit 0 is set once, except at RESET#, which holds the reg_clk
registers in reset until the event has passed (interface document, After
RESET#). The reset loses every frame in flight, so nothing is left for the
fence to wait for, and the held words are still written because accepted SRAM
writes complete through the reset.

SRAM controller
---------------

The controller drives one port at 125 MHz with 36-bit words. Address, control
and write data leave through output registers, the DQ output enable through the
tristate register of each pin, and read data arrive through input registers. The arbiter is
work-conserving. A buffered write is issued in the first cycle that is at least
two cycles after the last read, and reads take every other cycle. Under a
continuous read stream no such cycle comes, so reads are held back once a write
has waited 61 cycles. A hashed pair occupies two consecutive cycles and is
never split. A write is never issued in the two cycles after a read. The two idle cycles
keep the FPGA off DQ until the SRAM has released it at every corner of the
assumed output delays, and a write waiting at the limit is still issued within
64 cycles because reads are held back three cycles before it. A read may follow
a write directly. Writes complete in order. Read data are taken from the input register ``SRAM_READ_LATENCY`` (4)
core_clk cycles after the address register.

A host write is first taken into a one-word write buffer, and the arbiter
issues it from there. The write ready given to the host block is a register
that is high while the buffer is empty, so it is low in the cycle after every
accept and while core_clk is in reset. We added the buffer because the ready
used to be a gate term of the lookup read request, and that path crossed from
the lookup region through the controller into the host block in one cycle.
rd_ready is built from controller registers and the reset alone, so no host
input reaches the lookup side in the same cycle either. The write's turn is
decided from registers only (buffer full, no read in the last two cycles), and
the read address is loaded whenever no write or second read takes the cycle, so
the lookup's read request reaches only the read-valid pipeline, the issue
flag and the pop of the read crossing, each through one gate. SRAM_READS counts
the issue flag a cycle later for the same reason. One word is enough,
because the SPI port supplies a word at most every 6.4 us, and the buffer
costs a host word one cycle of latency.

The 64-cycle bound and SRAM_WAIT_MAX count the core_clk cycles in which a
buffered word is not issued, so a word issued in the cycle after the buffer
takes it waits 0 cycles. The buffer, the issue registers, the write data
stages and the DQ enable registers have no reset. A word taken before core_clk reset asserts is therefore
still written, during the reset if need be, and an issued write finishes its
data cycle. Reads are not issued in reset, so a buffered word is issued at most
three cycles after the assertion.
``wr_pending`` is high from the accept until the data cycle ends, buffered
words included, and ``wr_done`` pulses once per completed write.

The SRAM clock is forwarded inverted through ODDRX1F, so its rising edge is at
the middle of the address and data eyes. The budget that fixes the capture at
four cycles and the turnaround is in the interface document.

Host port
---------

The SPI slave runs in reg_clk, which oversamples SCK, CS# and MOSI through
two-flop synchronizers. The protocol and register map are in the interface
document. Registers 0x0000 to 0x000F live in reg_clk, all others in core_clk.
MISO leaves through a tristate buffer in the top level, whose enable is a
reg_clk register set from the synchronized CS#, so the pin is released while
CS# is high.

Accesses reach core_clk through a request and acknowledge handshake whose
address and data are held stable and are never reset behind a raised request.
The core_clk side registers the address decode from the held address in every
cycle and sees the request three cycles after its synchronizer, so the decode
still has two core_clk periods to settle. The access is applied one cycle after
it starts, and the read value is selected in registered steps from the decode.
An access to a core_clk register waits while core_clk is in reset. If its
acknowledge was not yet raised when the reset came, it is served again after
the reset. That is safe because an SRAM word write or a commit only writes the
same staged data again. An SPI word that needs the register bus while an access
is still waiting is dropped and sets HOST_OVERRUN.

SRAM words are written through REG_SRAM_ADDR and REG_SRAM_WDATA as given in
the interface document, and REG_SRAM_DONE counts completed words in reg_clk.

A port's source MAC is staged in PORT_MAC_LOW and PORT_MAC_HIGH, and
PORT_MAC_COMMIT copies both words into the port configuration in one core_clk
cycle. The egress side samples the address once per frame, so every header
carries one whole address, old or new.

MDIO
~~~~

One clause 22 master serves the two PHY sides, one frame at a time. MDC is
reg_clk / 22 (2.27 MHz), so it stays above the 400 ns minimum period of clause 22
with a fast reference. A frame has 32 preamble bits and 32 frame bits, so it
takes 28.16 us. MDIO changes after the falling MDC edge and read data are
sampled one reg_clk cycle before the rising edge. A write to MDIO_COMMAND
starts a frame on the side that its bit 27 selects, and it is ignored while a
frame is busy. Completion sets IRQ bit 3, and MDIO_STATUS holds the data of
the last read.

Protocol models
---------------

The table update protocol and the lookup pipeline were model-checked with two
Murphi models before their RTL was written. The note "Model checking" gives the
models, their sizes and counterexamples. What they found and what we decided:

* The update model found that a fence requested right after queueing the
  switch word lets a frame read the old result under the new generation. The
  fence now waits for every accepted SRAM word (see Drain fence). The model
  checks a host that waits by itself, and the RTL moves that wait into the
  host block.
* The pipeline model found that the core half must not pop the decision
  crossing once any crossing is down, and must keep ``lk_ready`` low until it
  has answered every outstanding request. The engine frees every context,
  release entry and sequence number in every cycle in which any of its crossing
  ends is not running. The response crossing holds one entry per context,
  because it cannot be back-pressured.
* With a low wait of 2 cycles a restart bounced after a reset, and a response
  issued before the second flush matched the next request. We advance the
  lookup epoch on every flush, reset or not. The model advances its epoch in
  the first running cycle after every flush, as the RTL does, and resets the
  read side's copy of the writer's up flag high. It still depends on the low
  wait: with a wait of one cycle the design fails the model.
* With an SRAM that may hold its responses for longer than a crossing restart,
  the core half passes a response of the old lookup epoch before it sees the
  new one, and the response meets a context reused after the flush. Only a
  response of the current epoch may end a context's wait (design review R48).
  The SRAM controller's fixed pipeline keeps this case out of the design, and
  also keeps the response crossing within one entry per context, which such an
  SRAM would overrun.
* Planted faults 2 and 3 cannot be caught while every reset restarts all four
  crossings. Fault 4 (``lk_ready`` without its ``lost`` term) breaks the design
  when more LOOKUP_RESET answers are owed than a restart lasts. The model's
  owed size, with six lookups counted against a shortened restart, catches it:
  a request taken while ``lost`` is set is answered twice.
* Turning the epoch check off gave no counterexample at the size checked for
  release 1.0, so the epochs were not shown to be needed there. That run was
  not repeated on the present model.

The pipeline model follows the lookup ports of release 1.1: the registered
``lk_ready`` with the lookup reset synchronizer, the credits returned through
each port's decision register, and the wait flag ended only by a current
response. It is checked at 2 ports, 2 contexts, 1 credit per port, 2
iterations, crossings of depth 2, one SRAM stage, a low wait of 4 and a retry
of 8 cycles, and one reset per run, and at three smaller variants (the note
"Model checking" gives them). Reordering inside one port under a reset is
checked only with one port. The update model leaves out resets, SRAM timing,
imposition entries and the two-part staging of a word.

Floorplan and flow
------------------

Each unit is synthesized in its own Yosys run (``read_slang``, ``synth_ecp5
-nowidelut``) from its own folder, ``rtl/common`` and the packages. The top
level is synthesized with the units as black boxes, and the unit netlists are
joined unchanged into one hierarchical netlist, which nextpnr-ecp5 flattens
with instance-path prefixes (``u_egress.g_port[4].u_port...``). A shell cell
therefore has the same name in both variants, and its name changes only when
its own unit changes. ``make shell-names`` compares the two variants unit by
unit. Only ``lookup_top`` is synthesized per variant. The host block reads the
variant from an input port and is a shell unit. Every unit is also timed out of
context with its clocks a third above their system frequency. The first pass
missed that margin in five of seven units (run record "Out-of-context timing,
first pass"). The egress block is timed with the heap placer, because the
static placer does not legalise its block RAMs when it is placed alone (run
record "Sixth place and route"); every other unit uses the static placer.

Regions
~~~~~~~

We place with the static placer inside fixed regions. Coordinates are nextpnr
tiles, both corners included. Logic tiles span X 2 to 124 and Y 2 to 93, Y grows
towards the bottom bank, and block RAM rows lie at Y 22, 46, 70 and 82. Only
logic cells (LUTs outside carry chains and distributed RAM) are held to their
region. With flip-flops, carry chains, distributed RAM or block RAM held as
well, the static placer of nextpnr-ecp5 0.11.1 did not finish legalising in
any of our attempts, and the heap placer stopped with "Unable to find legal
placement" (run record "Floorplan and shell lock"). Those cells therefore
follow the logic they connect to. I/O registers, clock buffers and the PLL stay
at their pins. Regions of different units may overlap, and only the lookup
rectangle is closed to the shell's logic.

==========  =============================================  ==========  =====  ==========================================
Region      Tiles (X0, Y0 to X1, Y1)                       LUT4 sites  EBR    Contents
==========  =============================================  ==========  =====  ==========================================
lookup      50, 37 to 76, 57                               4,320       11     ``u_lookup``
mac3        2, 2 to 30, 30                                 6,264       12     ``g_port[3].u_mac``
mac2        2, 31 to 30, 47                                3,480       12     ``g_port[2].u_mac``
mac0        2, 48 to 30, 72                                5,336       12     ``g_port[0].u_mac``
mac1        2, 73 to 30, 93                                4,640       12     ``g_port[1].u_mac``
mac5        96, 2 to 124, 30                               6,264       12     ``g_port[5].u_mac``
mac4        96, 31 to 124, 47                              3,480       12     ``g_port[4].u_mac``
mac6        96, 48 to 124, 72                              5,336       12     ``g_port[6].u_mac``
mac7        96, 73 to 124, 93                              4,640       12     ``g_port[7].u_mac``
left        2, 2 to 62, 36; 2, 37 to 49, 57;               39,400      102    ingress and egress ports 0 to 3
            2, 58 to 62, 93
right       63, 2 to 124, 36; 77, 37 to 124, 57;           39,920      95     ingress and egress ports 4 to 7
            63, 58 to 124, 93
sram        30, 2 to 96, 24                                11,256      29     ``u_sram``
host        20, 70 to 100, 93                              14,256      70     ``u_host``
shared      the die outside the lookup rectangle           79,320      197    ``u_ingress`` and ``u_egress`` outside
                                                                              ``g_port``
==========  =============================================  ==========  =====  ==========================================

The lookup rectangle is sized from the hashed ``lookup_top`` as synthesized on
its own: 2,337 LUT4, 115 CCU2C and 113 distributed RAMs, or 3,245 LUT4
equivalents, with 1,869 flip-flops and 8 EBR. With 30 % spare that asks for
4,220 LUT4 sites, 2,430 flip-flops and 10.4 EBR. The rectangle is 27 columns by
20 logic rows, 540 tiles, and its stretch of the Y 46 block RAM row has 11 EBR.
The direct engine (2,309 LUT4 equivalents, 1,653 flip-flops, 8 EBR) fits the
same rectangle.

Each MAC sits in a band at its own pins, from the die edge to column 30 on the
left or from column 96 on the right, so the receive FIFO's write side and the
transmit path stay beside the I/O registers. The bands follow the pins, whose
receive clocks all sit at Y 44 and 47: PHY 3 and 5 have most of their pins at
Y 17 to 44, PHY 2 and 4 at Y 35 to 44, PHY 0 and 6 at Y 47 to 56, and PHY 1 and
7 at Y 47 to 86. The ingress and egress slices of a port (``u_ingress.g_port[p]``
and ``u_egress.g_port[p]``) stay on the half of the die of their pins, left or
right of column 62, and the shared halves of both blocks (request arbiter,
release merge, bus arbiter, tunnel statistics, event counters, drain fence)
may use the whole die outside the lookup rectangle. The SRAM controller sits
under the top banks and the host block along the bottom, beside the SPI pins of
bank 8.

A first floorplan gave each port group (MAC, ingress port and egress port) one
band of 43 columns on its side, and the shared halves two rectangles above and
below the lookup. Its placement estimate for core_clk was 63 MHz against 76 to
89 MHz without regions, and the router had 153,335 of 186,571 arcs left after
12 minutes, because every path between a port's slice and the shared logic
crossed half the die. With the bands above (run record "Floorplan, second
pass"), the estimate was 78.4 MHz and routing finished in 20 minutes.

Shell lock
~~~~~~~~~~

The shell is placed once, from the hashed variant on the committed seed with
the regions applied (``make shell``). Once the placement has passed the checks
below, and before routing, ``flow/lock_write.py`` writes one lock file per
shell unit (the top level, ``u_ingress``, ``u_egress``, ``u_sram``, ``u_host``
and the eight MACs), each line a cell name and its site. ``make shell`` copies
them to ``constraints/shell_lock`` when the run ends. The lock files are
generated and committed.

``make pnr-direct`` and ``make pnr-hashed`` bind every shell cell to its locked
site before placement and place only the lookup engine, inside its rectangle.
The site is given to each cell as a ``BEL`` attribute, as the pin file does, so
the placer binds it at user strength and never moves it. Cells that the pin
file places are compared with the lock instead of bound again. The run writes
``lock_bound.txt`` with the bound and total count of every unit and stops
before placement unless every shell cell is bound.

The packer pairs a flip-flop with the LUT that drives its DI, and every placer
moves such a pair as one cluster. A pair can cross the lock boundary, for
example the ``u_sram`` flip-flops that register ``rd_req`` straight from a
lookup LUT. The unlocked half of such a pair is given the other site of the
same slice half (``SLICEA.FF0`` with ``SLICEA.K0``), outside the region rule.
Left free, it drags the locked half along in HeAP and aborts the annealing
refinement of the static placer. The run stops before placement if that site is
taken by another shell cell or the unlocked half is in a carry chain or
distributed RAM, and ``lock_bound.txt`` lists every such pair.
A flop whose input is tied to a constant is never held beside the packer's
constant driver, because that driver feeds every such flop.

Which of several flops fed by one LUT the packer pairs with that LUT can differ
between the two variants' netlists, although the shell netlist is the same.
The lock can then put the paired flop away from its LUT, where its DI input,
which only the LUT beside it reaches, cannot be routed. The check below moves
every such flop to its M input, which the general routing reaches, as the
packer does for the other flops of that LUT. For the same reason a flop tied
to a constant can be packed with the locked constant driver and left unplaced
by the static placer without a message, and the check binds it to the free
legal site nearest its loads. A flop left unplaced whose DI comes from a placed
LUT or carry cell is first moved to its M input, and then bound near that
driver.

``flow/floorplan_check.py``
runs between placement and routing. The static placer can leave a held cell
just outside its region, and the check moves each such cell to the nearest
free, legal site of its region and lists it in ``floorplan_check.txt``. It
stops the run if a held cell cannot be moved in, or if any locked cell or held
pair half is off its site.

A change inside one shell unit renames part of that unit's cells, so its lock
no longer covers it and both variants stop at the lock count.
``make replace-unit UNIT=u_sram`` then places that unit alone again, once,
inside its own regions with every other shell cell locked, and rewrites only
its lock file. The other units keep their sites, so both variants are closed
again without placing the shell from scratch. The block RAMs of the unit placed
again take the sites that its old lock gave them, matched by memory name (a
memory that changed name takes a site left in its port group), because the
static placer did not legalise the egress block's 88 block RAMs when that unit
alone was free (overlap stuck at 25 % after 1,000 iterations).

nextpnr times paths between clocks that it believes related, and the LPF cannot
declare them false. We therefore exclude every crossing path with
``--ignore-rel-clk``. Each crossing must then be bounded on the routed design by
a project script. A path into a synchronizer (gray pointer or single bit) must
be shorter than the smaller clock period (8 ns), and a held data path (FIFO
memory to its reader, register handshake address and data) shorter than two
periods of the receiving clock. ``flow/crossings.py`` applies these bounds and
``flow/hold_check.py`` the routed hold margins, both from the ``full`` target.

nextpnr-ecp5 prints only the worst path of each clock. ``flow/path_report.py``
times a routed run again from its SDF and lists every failing endpoint of one
clock (``core_clk`` at 8 ns unless told otherwise), grouped by the units in
which its worst path starts and ends, with a port slice kept apart
(``u_ingress.g_port[3]``). Its delays follow nextpnr's own model, so the SDF is
corrected where it differs. The upper half of a CCU2C adds no carry delay and
times F1 from the middle of the cell, and the distributed RAM and I/O register
outputs come from the Trellis database. A carry chain counts as one logic
level. The script stops with an error unless its worst path has the length of
nextpnr's critical path for that clock within 0.05 ns, in both ``report.json``
and the log, and times nextpnr's end pin to the same length. Note that
nextpnr 0.11.1 does not time a distributed RAM from its write clock to its
read output. Those paths are listed and counted, and the comparison with
nextpnr is made on a second pass without them.

Lookup rectangle occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only logic cells are held to regions, so the shell lock keeps some of its
flip-flops, carry cells and block RAMs inside the lookup rectangle, and each
variant places its engine around them. ``flow/region_report.py`` splits the
rectangle's sites in a routed run into those the shell holds, those the engine
uses and those left free. The site totals are counted once from the device
by ``flow/site_census.py`` (``make site-census`` writes
``build/site_census.json``), so the floorplan scripts stay as they are.
``make full`` writes the census first and the report as ``region_report.txt``
beside every routed run. The report fails on a missing, cut or unplaced input,
and on a census that is missing, unreadable or counted for other rectangles
than the run's.

The figures below come from seed 1 of ``make full`` at 2103d08, the lock of
release 1.1 with the ingress and host blocks placed again. The shell figures
are the same in both variants. The first figures, on the lock of 1019282
(release 1.0), are kept in the run record "Lookup rectangle sites and a flop
binding trial".

=========  =====  =====  =============  ===========  =============  ===========
Site       Total  Shell  Direct engine  Direct free  Hashed engine  Hashed free
=========  =====  =====  =============  ===========  =============  ===========
LUT4       4,320  110    2,395          1,815        3,252          958
Flip-flop  4,320  845    1,622          1,853        1,740          1,735
EBR        11     2      8              1            8              1
=========  =====  =====  =============  ===========  =============  ===========

- The shell's LUT4 sites hold carry cells only (90 of ``u_ingress`` and 20 of
  ``u_egress``). Its flip-flops are 722 of ``u_ingress``, 64 of ``u_sram``,
  28 of ``u_host``, 28 of ``u_egress`` and 3 of the top level. Its two EBR are
  ingress imposition tables.
- The engine's LUT4 sites include its carry cells (190 direct, 168 hashed)
  and its distributed RAM (498 and 678 sites), which counts the two
  placeholder cells in the slice of every write port.
- The engine does not stay inside the rectangle. Its flip-flops, carry cells
  and distributed RAM follow its logic, and the pair rule puts a few of its
  LUTs beside shell flip-flops. Outside the rectangle the direct engine has
  68 LUT4 and 151 flip-flops, the hashed engine 138 LUT4 and 249 flip-flops;
  all eight block RAMs of each engine are inside.
- Of the free flip-flop sites, 157 (direct) and 156 (hashed) share a slice
  with a shell flip-flop. Only a flop with the same clock, set or reset and
  clock enable can take them.

The rectangle was sized with 30 % spare over the hashed engine. On this lock
the 958 free LUT4 sites are 29 % of the 3,252 that the hashed engine takes in
the rectangle, or 22 % of the rectangle, and 138 of the engine's LUT4 lie
outside. The flip-flop spare is larger (1,735 sites), and the shell holds 845
flip-flop sites there (20 %), fewer than the 1,114 of release 1.0 because the
ingress and host blocks were placed again. One EBR site is left free.

We also tried holding the shell's flip-flops to their regions by binding them
after placement, before the lock is written, instead of by the placer (run record
"Lookup rectangle sites and a flop binding trial"). On a trial lock the
rectangle kept only the three top-level flops of the shell and gained about
1,050 free flip-flop sites, but core_clk kept 0.24 ns (direct) and 0.20 ns
(hashed) of slack against 0.55 and 0.91 ns, and routing took twice as long,
because the moved flops left their carry chains behind. The committed lock
therefore keeps the region rule above. The binding is kept as a separate
pre-route script (``flow/lock_hold_flops.py``) that the default flow does not
run.

Test cases
----------

The bit-exact model in ``model/`` writes every test case to
``tests/cases/<name>/``, in the format given in the document "Test case
format".
