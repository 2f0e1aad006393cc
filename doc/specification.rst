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
else is the shell, and it is identical in both images. The types, sizes and
register addresses below are defined once in ``rtl/common/mpls_pkg.sv``.

Clocks and resets
-----------------

=============  ==================  ================================================
Clock          Frequency           Logic
=============  ==================  ================================================
rx_clk[0..7]   125 MHz +/-100 ppm  RGMII receive, MAC receive, receive FIFO write
core_clk       125 MHz (PLL)       MAC transmit, datapath, egress, SRAM, counters
lookup_clk     93.75 MHz (PLL)     lookup engine and its half of its crossings
reg_clk        50 MHz (PLL)        SPI host port, reg_clk registers, MDIO
=============  ==================  ================================================

The PLL takes the 25 MHz reference with its VCO at 750 MHz and output dividers
6, 8 and 15. No SRAM capture clock is used (see the SRAM interface budget).

Every domain has its own reset synchronizer (asynchronous assertion, three-flop
release). The board reset pin, the PLL lock and, for each rx_clk domain, its
clock monitor feed them. A reset of one domain alone does the following.

=============  ================================================================
Domain         Effect of its reset alone
=============  ================================================================
rx_clk[p]      The port's partial frame is dropped and counted as RX_ABORT. The
               receive FIFO restarts on both sides. Other ports are unaffected.
core_clk       Every ingress buffer, egress queue and decision queue is
               cleared, and frames in them are lost without counting. Accepted
               SRAM writes complete first. All crossings to rx_clk, lookup_clk
               and reg_clk restart. The lookup engine frees every context.
               Tunnel and event counters are not cleared (their memories keep
               their contents) but updates in flight are lost.
lookup_clk     All contexts are freed. Frames waiting for a decision get a drop
               decision with reason LOOKUP_RESET and are counted. Descriptors
               are kept.
reg_clk        The SPI transaction in progress is abandoned. A register access
               already raised towards core_clk completes whole or not at all.
               Staged table entries held behind a raised request are not reset.
=============  ================================================================

No port accepts a transfer while the logic behind it is in reset. Every crossing
port presents not-ready from the moment either side enters reset until both
sides have restarted.

Crossing FIFOs
~~~~~~~~~~~~~~

All frame and lookup crossings use ``cdc_fifo``: gray pointers with two-flop
synchronizers and a restart handshake. The write side leads. It raises its up
flag only with its pointer at zero and after seeing the read side down, and the
read side comes up only after it has seen the write side go down and up again.
Either side dropping makes the other drop and zero its pointer, so a pointer
that survived a reset is never compared with a fresh one. A reader of a frame
FIFO discards words up to the next start of frame after every restart.

Frame stream
------------

Inside core_clk frames move as 64-bit beats (``beat_t``): data with byte 0 of
the frame in bits 63:56, start and end flags, the number of valid bytes in the
end beat (0 means 8), and a receive status on the end beat (OK, FCS, RUNT,
OVERSIZE, ABORT). The FCS is removed at receive and generated again at
transmit, so beats never carry it.

Frame sizes are counted with the FCS. A frame of 64 to 1536 bytes is accepted.
A shorter frame is a runt. A longer frame is cut after 1536 bytes, ends with
status OVERSIZE, and the rest of it is discarded by the MAC.

MAC
---

Receive converts RGMII (IDDRX1F, data centre-aligned by the PHY's internal
delay) to bytes, strips the preamble and start delimiter, checks the FCS and the
length, removes the four FCS bytes, packs eight bytes per beat and writes the
receive FIFO (16 beats). A frame with RX_ER asserted ends as ABORT.

Transmit takes beats from the egress queue, pads the frame to 60 bytes, appends
the FCS, and sends preamble, start delimiter and a 12-byte gap through ODDRX1F
with TXC edge-aligned. Once a frame has started its beats must arrive in time.
The egress side guarantees this because a frame is only started once it is
wholly in the egress queue or arriving faster than the line drains it.

Clock monitor
~~~~~~~~~~~~~

A free-running 12-bit gray counter in each rx_clk is sampled in core_clk. Every
window of 1024 core_clk cycles its advance is compared with 1024 +/- 20 counts
(+/-2 %, so +/-1 % sources pass). A window out of tolerance marks the clock bad
at once, holds the port's rx_clk domain in reset and counts CLOCK_LOSS. After 16
consecutive good windows (131 us) the port is released. Detection therefore
takes at most two windows (16.4 us) and recovery at most 148 us, well inside the
1 ms of the requirements.

Parser and ports
----------------

Each port has a role set by the host: network or attachment.

* Network port: a frame whose EtherType (after at most one 0x8100 tag) is
  0x8847 is sent to the lookup engine. Any other frame is dropped as NOT_MPLS.
  A top label with TTL 0 or 1 is dropped as TTL_EXPIRED without a lookup.
* Attachment port: every frame, whatever its EtherType, goes to imposition.
  The VLAN tag, if any, selects the imposition entry.

The parser sees the first 48 bytes. For an MPLS frame it extracts up to seven
labels (``lookup_req_t``), the window index of the first label with S=1
(``bottom``, 7 when none of the seven has it) and the top label's TC. The
lookup request is issued when byte 48 has arrived. A frame that ends before
byte 48 is shorter than the minimum frame, so it gets no lookup and is dropped
as a runt. A port has at most 8 lookups
outstanding, and up to 8 parsed requests wait in its request queue. A frame that
finds the request queue full is dropped as INGRESS_OVERFLOW.

Ingress buffer and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port stores its frames in a 512 x 72 ingress buffer in arrival order. A
frame that does not fit is cut and dropped as INGRESS_OVERFLOW. The head frame is
released only when it is complete, its status is OK and its decision is known.
A frame with bad status is dropped with its status's reason even when its
lookup said drop (the lookup's decision is consumed and ignored). Releasing in
arrival order per port keeps frames with the same ingress port and top label in
order whatever their iteration counts.

Decision order per frame: receive status, then parser drop, then the lookup or
imposition result. Exactly one drop reason is counted for a dropped frame, and a
frame with good receive status also counts RX_OK.

Lookup engine
-------------

Interfaces
~~~~~~~~~~

``lookup_top`` has all its shell-side ports in core_clk and contains its four
crossings: requests in, decisions out, SRAM reads out, SRAM data in. Its port
list is the same in both variants.

=================  =====  ==========================================================
Port               Dir    Meaning
=================  =====  ==========================================================
lk_valid/ready     in     ``lookup_req_t`` from the shell's request arbiter
dec_valid/ready    out    ``lookup_dec_t``, in arrival order for each ingress port
sram_rd_*          out    ``sram_rd_req_t``: one read, or a pair in the hashed variant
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
core_clk epoch advances when its reset is released, and the lookup_clk epoch
each time the engine comes up after a flush, every reset included, so a
crossing that restarts without a reset cannot let an old response reach a
context either. The epochs are four bits and wrap after 16 flushes. A response whose epochs do not
match the current ones, or whose context has since been freed, is discarded and
counted. The core_clk half of the lookup crossings tracks outstanding requests
per port. When lookup_clk goes not-ready it answers each of them in order with a
LOOKUP_RESET drop. The reset is asynchronous to core_clk, so ``lk_ready`` can
still be high at the first two core_clk edges after lookup_clk reset asserts. A
request accepted then is answered with LOOKUP_RESET, and a descriptor write
accepted then is lost. The host can read a descriptor write back only through
the walk, so it writes descriptors again after a lookup_clk reset.

Walk
~~~~

Starting at window index 0 with the table of the port's top label, each
iteration reads the entry for ``labels[i]`` in the current table and acts on
its result code.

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
ends the walk as OUT_OF_RANGE. On every drop decision the egress port and the
rewrite index are zero, the counter index is the drop result's counter or zero,
and ``popped`` is the number of labels read (0 for LOOKUP_RESET). The engine therefore never iterates more than
seven times and never reads payload as a label.

Result code
~~~~~~~~~~~

=========  ==========  =====================================================
Bits 15:14 Kind        Payload
=========  ==========  =====================================================
00         empty       none
01         next        table id in bits 5:0
10         terminate   egress port in bits 11:9, rewrite index in bits 8:0
11         drop        counter index in bits 11:0
=========  ==========  =====================================================

Unused payload bits are written as zero and ignored. A terminated frame counts
on tunnel counter ``{egress port, rewrite index}``.

Table descriptor
~~~~~~~~~~~~~~~~

64 descriptors (``table_desc_t``): base word address (20 bits), size (21 bits),
seed (20 bits, hashed only) and valid. Addresses wrap modulo 2^20.

Direct variant
~~~~~~~~~~~~~~

A word holds two 18-bit slots, label ``2k`` in bits 17:0 and label ``2k+1`` in
bits 35:18 of word ``base + k``. A slot is ``{2'b00, result}``. Size is the
number of labels covered, and a label at or above it is OUT_OF_RANGE. One read
resolves one label.

Hashed variant
~~~~~~~~~~~~~~

A word is one bucket: label in bits 35:16, result in bits 15:0. A region is two
halves of ``size`` words each, size a power of two. For label ``x`` the buckets
are ``base + (h0(x) & (size-1))`` and ``base + size + (h1(x) & (size-1))``, read
as a pair that no write splits. A bucket hits when its result is not empty and
its label equals ``x``. Bucket 0 wins when both hit.

Each hash has three stages. Bit j of the seeded stage is the parity of ``x &
(BASE[k][j] ^ (seed & SEEDED[k][j]))``. Every nibble of that result then passes
through a fixed 4-bit S-box (the one of the PRESENT block cipher), and bit j of
``hk`` is the parity of the substituted value under ``MIX[k][j]``. The constants
are drawn by ``model/hash_constants.py``, which also writes them to
``rtl/common/mpls_hash_pkg.sv``. No multiplier is used.

Two properties decide this form.

* The seed selects which label bits enter each XOR, not a constant added to
  the result. A seed that only XORs a constant into the index would move every
  bucket by the same amount and keep every collision, so a new seed must change
  which labels collide.
* The S-box makes the hash non-linear. With two linear hashes the pair of
  bucket indexes is a linear function of the label, and a large region falls
  apart into many small independent sub-tables. The model measured a first
  insertion failure at 21 % load for halves of 65,536 words with linear hashes
  and about 53 % with the S-box stage.

Imposition
----------

Each port has 128 imposition entries of 144 bits (``imposition_entry_t``), four
36-bit words in one EBR of 512 x 36, the widest single-EBR shape. An untagged or priority-tagged frame uses entry 0 and
needs ``vid_tagged`` clear. A frame tagged with VID v (v != 0) uses entry
``v[6:0]`` and needs ``vid_tagged`` set and ``vid == v``. A mismatch or a clear
valid bit drops the frame as IMPOSITION_INVALID.

The entry is read at release as one unbroken four-cycle burst through the
table's single arbitrated port, and a host commit is written through the same
port as one unbroken four-cycle burst, so a header is built from the whole old
or the whole new entry. The labels (count 1 to 3, label0 outermost, S set on
the last, TC and TTL from the entry) overwrite the last 4 x count bytes of the
customer's Ethernet header in place, so the frame keeps its length on the bus.
Its descriptor then strips ``h - 4 x count`` bytes, h being 14 or 18.

Egress bus
----------

The bus is a pipelined 8:1 round-robin multiplexer of whole frames, one beat per
core_clk cycle, broadcast to every egress queue with ``bus_desc_t`` on the first
beat: egress port, length in bus bytes, strip length, rewrite index, traffic
class, tunnel counter index and the fence generation. The arbiter switches from
one frame to the next with no idle cycle. The bus never stalls.

=================  =========================================================
Frame              Strip length
=================  =========================================================
terminated         L2 header (14 or 18) + 4 x popped
imposed            L2 header - 4 x count
=================  =========================================================

Egress queue and rewrite
------------------------

Each port has a 1536 x 72 egress queue (6 EBR) and a 512 x 72 rewrite table (2
EBR). A frame is admitted only if its whole length fits, otherwise it is dropped
as EGRESS_FULL on the egress port. The egress side removes ``strip`` bytes,
prepends the rewrite header (destination MAC from the entry, source MAC of the
port, an 802.1Q tag with PCP = tc and the entry's VID when enabled, and the
EtherType of the entry) and hands the frame to the MAC. A clear valid bit drops
the frame as REWRITE_INVALID. Transmission starts as soon as the beat holding
the first byte after the strip is queued, at most five beats after the first,
because that byte can decide the EtherType.

Counters
--------

Event counters: 32 per port, 32 bits, wrapping, indexed by ``event_e``. Each
port has its own counter memory and event stream, so the ports never queue
behind each other for one memory port. Tunnel counters: 4096 entries of 32-bit packets and 40-bit bytes,
wrapping. A forwarded frame counts on admission to its egress queue with its bus
length. A DROP_RESULT frame counts on its drop counter at release. Two updates of
one counter in consecutive cycles are both counted (the read-modify-write pipeline
forwards). A host read of a tunnel counter returns packets and latches the
bytes of the same instant.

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
been written. Otherwise a switch word still queued behind lookup reads would let
a frame that starts after the flip read the old result while carrying the new
generation, and the fence would not wait for it (found by the update model).

To retarget a label the host writes a new rewrite or imposition entry at a free
index, switches the SRAM result to it, requests a fence, and frees the old index
when the fence completes.

SRAM controller
---------------

One port, 125 MHz, 36-bit words, address and control through output registers,
read data through input registers. Reads and writes are arbitrated with
work-conserving priority to reads, except that a write waiting 64 cycles is
issued next. A hashed pair occupies two consecutive cycles and is never split. A
read is never followed by a write in the next cycle, so one idle cycle separates
them and the data bus never sees both drivers. Writes complete in order. Read
data are taken from the input register ``SRAM_READ_LATENCY`` (4) core_clk cycles
after the address register. An accepted write finishes its data cycle even if
core_clk reset asserts meanwhile.

The SRAM clock is forwarded with ODDRX1F inverted, so its rising edge is at the
middle of the address and data eyes. The budget that fixes the capture at four
cycles is in the interface document.

Host port
---------

SPI mode 0 (clock idle low, both sides sample on the rising edge), clock at
most 10 MHz, most significant bit first. reg_clk oversamples SCK, CS# and MOSI
through two-flop synchronizers. MISO changes within 80 ns after the SCK rising
edge that sampled the previous bit, and is driven only while CS# is low.

A transaction runs from CS# falling to CS# rising.

============  =================================================================
Byte          Content
============  =================================================================
0             command: 0x02 write, 0x0B read, 0x12 write at one address,
              0x1B read at one address
1, 2          register word address, most significant byte first
3             reads only: one dummy byte, MISO undefined
then          32-bit data words. Word k goes to, or comes from, address A + k
              (A for 0x12 and 0x1B)
============  =================================================================

A write word is performed when its last bit has been sampled. A read word is
fetched when the previous word starts shifting out (the first one during the
dummy byte). An access still in progress when the next word needs the register
bus is dropped and sets the HOST_OVERRUN interrupt bit, which cannot happen at
10 MHz because every access completes within 1 us. A transaction cut short by
CS# loses only its incomplete word.

Register accesses reach core_clk through a request and acknowledge handshake
whose address and data are held stable and are never reset behind a raised
request. Registers 0x0000 to 0x000F live in reg_clk, all others in core_clk.

SRAM words are written through REG_SRAM_ADDR and REG_SRAM_WDATA. The address
register loads the word address and resets the data phase. Each pair of writes
to REG_SRAM_WDATA gives bits 35:32 (in bits 3:0) and then bits 31:0, which
queues the word and increments the address. A burst with command 0x12 at
REG_SRAM_WDATA therefore writes consecutive words at 64 SCK cycles each, about
156 K words/s at 10 MHz. REG_SRAM_DONE counts completed words in reg_clk.

Test cases
----------

The bit-exact model in ``model/`` writes every test case to
``tests/cases/<name>/``. The format is given in ``doc/test_cases.rst``.
