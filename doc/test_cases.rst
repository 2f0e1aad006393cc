Test case format
================

Every case is a folder ``tests/cases/<name>/`` written by the model's
generator. Each file begins with a comment line saying that it is generated and
by which command. Lines starting with ``#`` are comments, blank lines are
ignored, numbers are hexadecimal unless stated, and hex byte strings have no
separators. A reader that meets a line it cannot parse fails the case.

A case runs in three phases. The setup phase loads the tables before any
traffic, and every case begins it by writing 0 to PHY_CONTROL, so the PHY
models start their receive clocks there. The live phase starts when the receive traffic starts, and every time
in ``params.txt`` and every frame gap counts from that instant. The final phase
starts once every port has been idle for 20 us, and it reads the counters.

params.txt
----------

==========================================================  ====================================================
Line                                                        Meaning
==========================================================  ====================================================
``variant direct|hashed|both``                              variants the case applies to
``ppm <port> <decimal>``                                    rx clock offset of a PHY model, default 0
``drift <port> <decimal>``                                  ppm change per millisecond, default 0
``timeout_us <decimal>``                                    simulated time limit after the last stimulus
``seed <decimal>``                                          seed for the testbench's own random choices
``core_reset_at_ns <at> [<length>]``                        pulse the core_clk reset alone (the testbench
                                                            forces the synchronizer input), 200 ns by default
``lookup_reset_at_ns <at> [<length>]``                      the same for lookup_clk
``reg_reset_at_ns <at> [<length>]``                         the same for reg_clk
``rx_reset_at_ns <port> <at> [<length>]``                   the same for the receive side (rx_clk) of one port,
                                                            with ``at`` in decimal ns down to 1 ps
``reset_on <domain> <transfer> <from> <delay> [<length>]``  reset core, lookup or reg alone ``delay`` ns after
                                                            the first core_clk edge from ``from`` on that
                                                            carries the transfer (see below)
``rx_stall <port> <start_ns> <length_ns>``                  hold the consumer of the port's receive stream
``clock_stop <port> <start_ns> <length_ns>``                stop that PHY's receive clock
``ppm_ramp <port> <at_ns> <length_ns> <change>``            move the rx clock offset by ``change`` ppm over
                                                            ``length_ns`` and keep it there
``metastable <chance> <window>``                            run on a build with the metastability model of
                                                            ``sync_bits``, with these percentages
``max_latency_ns <decimal>``                                fails the case if any frame's latency exceeds it
``sram_reads <decimal>``                                    read cycles that the SRAM pins must carry over the
                                                            whole case, exactly
``burst_frames <port> <decimal>``                           fails the case unless at least this many frames of
                                                            the port had parser beats 5, 6 and 7 taken in
                                                            consecutive core_clk cycles
==========================================================  ====================================================

The transfers are seen at the core_clk ports of the top level.

==================  ===========================  ==========================================
Transfer            Port                         Edge that ``reset_on`` counts from
==================  ===========================  ==========================================
``sram_write``      SRAM controller write port   the edge that takes the word
``imp_commit``      imposition commit port       the edge that takes the commit
``lookup_request``  lookup request port          the edge that offers a new request
``desc_write``      descriptor write port        the edge that offers a new write
==================  ===========================  ==========================================

A delay below 8 ns after an offering edge therefore asserts the reset before
the first edge that can take the transfer. A ``reset_on`` line that never
fires fails the case.

Latency is measured for every frame that the scoreboard matches. It runs from
the RXC falling edge that carries the last FCS nibble of the ingress frame to
the first bit of the egress frame's destination address, which is the TXC
rising edge that launched the first preamble nibble plus one byte time per
preamble and start delimiter byte (64 ns). The ingress frame is taken to be
the latest one that had ended on the matched ingress port when the preamble
started. That holds only if every ingress frame
leaves before the next one on its port ends, so with ``max_latency_ns`` set the
case also fails if a frame is charged twice, if an egress frame has no earlier
ingress frame, or if any received frame is never charged. A case with a limit
must therefore send its frames one at a time and forward every one of them.

sram.txt
--------

``<address> <36-bit word>`` per line, loaded into the SRAM model before reset
ends (backdoor). Words not listed are zero, which reads as an empty slot. The
image is the table state at the end of setup. SRAM words written later go
through the host port and appear in ``host.txt``.

host.txt
--------

Host operations, run in order by the SPI master through the real host port.

======================================  =========================================================
Line                                    Meaning
======================================  =========================================================
``PHASE setup|live|final``              the operations that follow belong to this phase
``W <addr> <data>``                     register write
``R <addr> <expect> <mask>``            register read, fails if ``(read ^ expect) & mask`` is not 0
``RANGE <low> <high> <addr> ...``       reads every listed register and fails unless the sum of
                                        the words lies between ``low`` and ``high`` inclusive
``WAIT_NS <decimal>``                   idle time
``FENCE``                               write REG_FENCE and poll it until bit 0 clears
``SRAM_BURST <addr> <count>``           the next ``count`` lines are 36-bit words written from
                                        ``addr`` upwards in one SPI burst
``RESET <domain> <ns> [<checks>]``      start a reset of one domain (``core``, ``lookup``, ``reg``
                                        or ``rx0`` to ``rx7``) for ``ns`` and go on at once.
                                        The domain ``board`` drives ``reset_n`` low instead
``WAIT_RESET <domain>``                 wait until the domain next leaves reset, so the next
                                        operation starts in its first cycle out of reset.
                                        ``board`` waits for every domain and the host block's
                                        board reset
``READ <cmd> <addr> <n> <checks>``      one read transaction with command ``cmd`` (``0b`` or
                                        ``1b``) of ``n`` words (at most 0x40), then an expected
                                        value and a mask per word, and optionally ``keep=<name>``
``MAX <name> <expect> <mask>``          fails unless the largest of the words kept under
                                        ``name``, each under ``mask``, equals ``expect``
``AT_NS <decimal>``                     wait until this time after traffic start (live and final
                                        phases), and fail if it has already passed
======================================  =========================================================

A check on a ``RESET`` line is ``first=<transfer>`` or ``later=<transfer>``,
with the transfers of ``reset_on``. After the domain leaves reset the first
core_clk cycle in which that port is ready must carry the transfer
(``first``), or the transfer must come at some later cycle (``later``). The
report gives the cycle count for both. ``later`` is used where the source of
the transfer is reset too, so that it restarts on its own time.

A word of a ``READ`` line fails if ``(word ^ expect) & mask`` is not 0, and
a mask of 0 reads the word without checking it. The words of a line with
``keep=<name>`` are kept under that name for a later ``MAX`` line, which must
name words kept by an earlier line.

The mask of an ``R`` line is never 0. A counter that the model predicts
exactly is read with mask ``ffffffff``, and any other ``R`` line checks
register fields (the variant bit of REG_VERSION, the two flags of
REG_SRAM_STATUS). ``RANGE`` sums are taken without wrapping, and the generator
refuses a range that a 32-bit counter could only meet by wrapping. The comment
line before a ``RANGE`` names what it checks and, for a range, gives its
bounds in decimal.

The SPI master may send ``W`` lines to consecutive addresses as one write
transaction (command 0x02), and it sends each ``SRAM_BURST`` as a load of
REG_SRAM_ADDR followed by one 0x12 burst at REG_SRAM_WDATA. Each ``READ``
line is one transaction of its own.

rx_<p>.txt
----------

One frame per line: ``<gap> <bytes>``. ``gap`` is the decimal number of idle
byte times before the preamble (at least 12). ``bytes`` runs from the
destination address to the FCS inclusive, so a bad FCS is written as such.
A fragment that ends right after the start delimiter is written as ``-``. An
optional field ``er=<decimal>`` asserts RX_ER at that byte. An optional field
``wait_up`` holds the frame, after its gap, until the port's receive side has
gone down and come up again since the previous frame began, and starts the
preamble at the first byte boundary after its receive FIFO write side runs
again. The PHY model adds preamble and start delimiter.

tx_<p>.txt
----------

Expected frames on egress port p, FCS included, one per line:
``<ingress port> <bytes>``. Frames from one ingress port must arrive in the
listed order. Frames from different ingress ports may interleave. Any frame
that matches no expected head is an error, and so is any expected frame still
waiting when the case ends.

Two forms cover frames whose outcome the model cannot fix.

* ``? <ingress port> <bytes>`` is a frame that may be missing, for example one
  cut by a reset or dropped by a full egress queue.
* ``<ingress port> <A>|<B>`` lists frames that are all correct, for example
  the old and the new header while the host changes an entry. Exactly one of
  them must arrive.

The two forms can be combined.

Counters
--------

The model gives every frame one outcome per table state it may meet, and one
more for every way it may be lost near a reset, a clock stop or a full queue.
Each counter is then checked in one of three ways.

* Exactly, with an ``R`` line, when every outcome of every frame gives it the
  same count.
* As a sum, with a ``RANGE`` line whose bounds are equal, when the outcomes only
  move a count from one counter to another. Examples are TX_OK against
  EGRESS_FULL, TX_OK against LOOKUP_RESET and INGRESS_OVERFLOW, and the tunnel
  counters of an old and a new rewrite index. A frame that may be lost without
  counting rules out a sum check.
* As a range, with a ``RANGE`` line, when neither applies.

A frame that starts while its receive FIFO is full is dropped whole by the
MAC, so it counts only RX_FIFO_FULL and reads nothing.

The final phase reads every event counter of a port that can count anything,
so a counter expected to stay at 0 is checked too. ENTROPY_MALFORMED and
TX_DISABLED are the exceptions, so the cases written before those codes keep
their register reads. ENTROPY_MALFORMED is read only in a case that sends a
frame with an entropy label indicator at or above the S=1 entry of its stack,
and TX_DISABLED only in a case with a frame that may meet a disabled egress
port. CLOCK_LOSS counts once for every clock stop and every ramp out of the
clock monitor's tolerance.

The following rules fix counts that timing alone would leave open.

* An SPI clock of at most 10 MHz is assumed, so a host operation cannot take
  effect before the sum of the preceding waits and SCK cycles. A frame whose
  lookup ends before that instant sees only the old table state. A lookup is
  taken to end within 2 us of byte 48 of its frame.
* In egress_congestion every frame is 1532 bus bytes, which take 192 of the
  1536 egress queue words, and every frame uses one tunnel counter. The
  generator repeats the admission of every frame for transmit start latencies
  from 16 ns to 1.5 us, read-ahead up to 1 us, 24 ns of arrival jitter, and
  queue words freed one by one or at the end of the frame. All give 15
  frames admitted and 49 dropped, and the case checks these counts exactly. If
  a change to the case breaks that agreement, the generator falls back to an
  exact sum of TX_OK and EGRESS_FULL and says so in ``host.txt``.

Stalls and resets
-----------------

These rules fix the outcomes of the receive stall and reset cases.

* A receive FIFO holds 16 beats and the stream register one more, so a
  consumer held for 1.0 us at line rate loses nothing. Held longer, the FIFO
  is taken to be full from 2.5 us after the hold begins until 200 ns before
  it ends. A frame whose preamble starts in that time counts exactly one
  RX_FIFO_FULL and nothing else. A frame that overlaps the first 2.5 us may
  pass, be cut (RX_ABORT) or count RX_FIFO_FULL, and a frame that starts
  within 1 us after the hold may pass or count RX_FIFO_FULL. The sum of the
  egress TX_OK, RX_FIFO_FULL and RX_ABORT is exact, so a frame lost without
  a count fails the case.
* A lookup request issued while lookup_clk is in reset waits and is resolved
  normally. Only a request issued from 2 us before the reset asserts to
  200 ns after may end as LOOKUP_RESET.
* An SRAM word taken by the controller, or an imposition commit taken by the
  ingress, before a core_clk reset asserts completes, so it is expected with
  its new value after the receive sides have come back. In the direct
  variant the other label of a written word must keep its result.
* In a lookup_clk reset sweep every frame of a port either leaves or counts
  LOOKUP_RESET or INGRESS_OVERFLOW, so their sum is exact, and every
  descriptor commit must land.
* A register write that reaches core_clk while it is in reset waits and is
  served after the reset.
* A PORT_CONFIG write is taken to land within 2 us of the end of its SPI
  transaction. A frame that starts within 2 us of that instant may meet the
  old or the new enable, and any other frame meets exactly one.
* A board reset loses without counting every frame that starts from 10 us
  before it to 2 us after its end, and every frame still held within 10 us
  of it. Later frames on a port meet the port disabled until its PORT_CONFIG
  write lands, which the generator places at least 160 us after the PHY
  release, so each such frame is discarded with no count. Ports 0 and 1 are
  enabled before ports 4 and 5, to which they send, so their first frames are
  refused there under the rules of Disabled egress ports. Counters keep their
  values through the board reset, and SRAM_READS and SRAM_DONE restart.
* A descriptor commit met by a core_clk reset lands, whether the reset
  asserts before or after the commit is accepted. Frames through its table
  see the old descriptor before the commit and the new one once the receive
  sides are back.
* A PHY side in reset stops its receive clocks, so each running port of that
  side counts one CLOCK_LOSS and the frame it was receiving, cut after more
  than 16 bytes, counts RX_ABORT.
  A frame transmitted while its egress PHY is in reset is lost on the line
  but counted as sent, so it is optional in ``tx_<p>.txt`` and the counts
  stay exact. A reg_clk reset alone keeps PHY_CONTROL, so a case that resets
  reg_clk does not write it again and reads it as 0 after the reset. No frame
  may be lost to such a reset, and no port may count CLOCK_LOSS. Every
  counter is read exactly, or as an exact sum where a table change moves a
  count from one counter to another.
* RESET_SEEN is cleared in the setup of every reset case. A read sampled
  60 ns after a core_clk or lookup_clk reset of 200 ns or more ends finds the
  bit of that domain set, because it is set while the reset is asserted.
* In ``rx_port_resets`` a receive side reset cuts a frame between 72 bytes
  after its preamble starts, when the frame's lookup request has been
  issued, and 16 bytes before its end, when its end beat has not yet been
  written. The cut frame counts exactly one RX_ABORT and its lookup reads,
  and the port's next frame is held until its receive side is up. Its gap
  is long enough that the receive side is taken to be up before it ends:
  1.5 us after a forced reset ends, and 155 us (17 monitor windows and a
  margin) after a stopped clock returns or a drifting one is back in
  tolerance. A clock stop lasts at least 20 us, longer than the two windows
  the monitor needs, so the reset always comes while the clock is stopped.
  For a drift the generator finds, over every phase of the monitor's
  windows, the earliest window end at which the mean offset may be out of
  tolerance and the latest at which it surely is (2000 ppm, two counts,
  either side of the specification's 20 counts in 1024), and the cut frame
  spans both with 1 us to spare. Every other frame must pass, so every
  counter is exact.
* A minimum frame is eight beats on the receive stream. At 0 ppm the parser
  takes beat 4 468 ns and beat 5 532 ns after the preamble starts, and the end
  beat 628 ns after, as the testbench's probe of the parser's receive port saw
  them. A stall that starts between beats 4 and 5 and ends after the end beat
  has arrived makes the parser take beats 5, 6 and 7 in consecutive cycles.
  ``entropy_stall`` takes a stall as certain to do so only when it starts at
  least 8 ns inside that window, and its ``burst_frames`` lines ask for that
  many frames per port.
* ``reset_first_drop`` resets core_clk alone and later the board, and on
  every port the first frame after each reset is one that the parser drops,
  a different kind on each port. Every frame before a reset ends at least
  10 us before it. The first frame after the core_clk reset waits for its
  receive side (``wait_up``), which comes up 131 to 148 us after the reset,
  so the generator places RESET# 30 us after the latest end that its frames
  can have. After RESET# the host writes PHY_CONTROL, the source MACs and
  PORT_CONFIG only, because the tables keep their contents, and the frames
  start once the last write has landed and the receive sides are up. No
  frame meets a reset and no clock leaves its window while it is qualified,
  so every frame has one outcome, every counter is exact and CLOCK_LOSS reads
  0.

Disabled egress ports
---------------------

A frame sent to a disabled port is refused when its first beat reaches
admission, or discarded when it reaches the head of the queue, as the
specification sets out. The generator follows every egress port whose enable
changes in a case with these rules.

* A frame reaches admission within 5 us of its end at ingress. That covers a
  lookup of 2 us and a bus wait behind one maximum frame and one short frame of
  every other port, so a case that relies on it ends its long frames at least
  3 us apart.
* A frame reaches the head no later than the latest end on the line of the
  frames that may leave ahead of it. It reaches the head no earlier than 1 us
  before the earliest end on the line of the last frame that surely leaves
  ahead of it, because the queue may read that far ahead of the line.
* A PORT_CONFIG write lands within 2 us of its instant, as above. A frame is
  given the enable at admission and at the head for every order in which its
  two windows and the write can fall, and the generator refuses a frame that
  may meet more than one write on its way.
* A refused frame counts TX_DISABLED on its egress port and nothing on its
  tunnel counter, and it is never counted as EGRESS_FULL. A frame discarded
  at the head keeps the tunnel count of its admission and counts TX_DISABLED
  instead of TX_OK or REWRITE_INVALID.

``port_enable`` disables and enables port 1 (fed by port 5 through an
imposition entry) and port 6 (fed by port 2 through a terminate result). Before
each disabling write the feeding port sends a maximum frame that reaches the
head before the earliest landing of the write and whose last byte leaves the
line no earlier than 1 us after its latest landing. The two minimum frames that
follow it back to back are admitted before the earliest landing and reach the
head after the latest. The maximum frame must leave whole, the two are
discarded at the head, and every later frame until the enabling write is
refused. A frame that would otherwise meet a write in doubt is moved to end
200 ns after the write's window, so the first frame after the enabling write is
sent and every count is exact.

``tx_disable_line_rate`` keeps port 7 disabled from setup. Ports 0 to 3 send
to it back to back from 10 us to 70 us, and ports 4, 5 and 6 send to each
other back to back from the start to 80 us. The host writes FENCE at 20 us and
reads TX_DISABLED of port 7 as soon as the fence reads complete. The read must
count at least every flood frame that ended 6 us (admission and 1 us for the
event to be counted) before the earliest time of that read, and at most those
that ended before it plus 20 us, which is well before the flood ends. A fence
that waited for the flood to end would fail the read. The final phase reads
TX_DISABLED exactly and the tunnel counters of the flood at 0, and the case
checks the SRAM reads at the pins, so the refused frames were looked up as
usual. ``tb/top/check_rates.py`` then judges the enabled ports in the
testbench stages of CI. The receive and transmit lines of ports 4, 5 and 6
must be in use 99.9 % or more, and the latency of the last frame that each of
them sends, taken from the end of that frame on the line less its length and
the end of the last frame its source received, must be 2 us or less. Each
egress port has one source at exactly line rate, so bus time lost to the
disabled port would never be made up and would add to that latency.

SRAM read count
---------------

The final phase reads REG_SRAM_READS. One read counts for every label read in
the direct variant and two in the hashed one, for every frame of more than 48
bus bytes whose request is issued, whatever its receive status. A case that
runs in both variants checks a range from one to two reads per label. A
core_clk reset clears the count.

A case with a ``sram_reads`` line is also checked at the pins. The SRAM model
counts every read cycle of the whole case, and the count must equal the line.
Only lookups read the SRAM, because the host port writes words and has no read
path, so the host program of a case adds no reads. The generator writes the
line only for a case in one variant with no core_clk or lookup_clk reset, in
which every frame has a single read count and no frame may be lost. The
entropy-label cases carry it, so a read of a pair or of a request slot that
compaction leaves empty fails them even when REG_SRAM_READS counts the same
way.

Host read side effects
----------------------

A read acts on TUNNEL +0 and LOOKUP_STATUS only for a word that the host
clocks out, as the interface document sets out (Host SPI port). The cases
below start each read at a set instant with ``AT_NS`` and place the frames
from the SPI timing of the testbench, in which bit i of a transaction (bit 0
is the first command bit) is sampled (i + 1) x 100 ns after CS# falls. These
rules fix their expected values.

* The word of a one-word read is fetched during the dummy byte. With the
  register crossing, the instant at which TUNNEL +0 or LOOKUP_STATUS is
  taken lies between 2.4 and 3.5 us after CS# falls, and the host samples the
  last data bit 6.4 us after it.
* A frame counts on its tunnel counter at admission, after its end at
  ingress and within 5 us of it. The generator refuses a frame that may count
  within the window of a fetch. Frames meant to count after the fetch and
  before the last data bit end 3.7 to 4.3 us after CS# falls. They counted
  0.3 to 0.6 us after their end in the runs, and the generator allows 1 us.
* Eight seven-label walks whose frames start in the same byte time reach a
  peak of 8 contexts in use in both variants, because the eight requests are
  taken within about 0.2 us and each walk holds its context for more than
  1.2 us. Started 0.2, 0.23 and 0.3 us apart, they peak at 7, 6 and 5 in both
  variants, as the testbench's probe of ``ctx_in_use`` and the register
  showed.

``read_tunnel_fixed`` counts frames of distinct lengths on tunnel counter
2563 (+0 at 0x680C) in six rounds. In each the host reads +0 with a one-word
0x1B transaction while three more frames count between the fetch and the
last data bit, and then reads +1 and +2, each with a one-word 0x1B
transaction. Both must give the bytes of the packet count read.

``read_tunnel_burst`` fills counters 2561 to 2564 with different byte counts
and then reads with 0x0B bursts of 1, 2, 3, 7 and 11 words that end on
counter 2563's +2 word. A burst that does not start at +0 follows a read of
+0 on its own. After each burst, separate reads of +1 and +2 (0x0B or 0x1B)
must still give counter 2563's bytes, because counter 2564's +0 word fetched
after the burst is never clocked out.

``read_peak_fixed`` runs nine bursts of eight seven-label walks. Before each,
the host reads LOOKUP_STATUS at idle with a one-word 0x1B transaction, and the
frames start 2.6 to 4.2 us after CS# falls, 0.2 us later in each burst. After
the burst has drained, a second such read follows, and a ``MAX`` line requires
the peak field of one of the two to read 8.

``read_peak_burst`` raises the peak to 8 seven times. After each burst has
drained, the host reads with a 0x0B burst of 1 to 10 words that ends at
0x004E or 0x004F and then reads LOOKUP_STATUS with 0x0B or 0x1B, which must
give the peak 8 with no context in use. The words of the bursts are not
checked, because the interface document lists no register at 0x0047 to
0x004F.

``peak_board_reset`` raises the peak to 8 and does not read it. RESET# is
held low for 500 ns, and LOOKUP_STATUS read 1 us after RESET# rises must be
0, because the register has no listed reset value.

``peak_reset_in_flight`` makes every port a network port on table 1, whose
labels are all drop results. Every port receives minimum frames with one label
back to back, each port 84 ns after the one before, so contexts are in use at
every instant. RESET# is held low for 500 ns sixteen times, 10 to 19.2 us
after the traffic starts and 0.613 us later each time, and LOOKUP_STATUS read
1 us after RESET# rises must be 0 in both fields. After each reset the host
releases the PHYs, writes PORT_CONFIG of every port 160 us later and restarts
the traffic at least 2 us after the last write. We reset sixteen times because
only about one RESET# in five meets a count on its way through the crossing to
core_clk, which is the timing at which a count from before the reset could
reach the register. A read 1 us after each traffic start must lie between
0x100 and 0x2020, so it shows a peak of 1 or more. A ``RANGE`` line cannot
bound the contexts in use alone, so the case does not show that a context was
in use at the instant of each reset. The frames near each reset are lost as in
``board_reset``, so only the 20 us of traffic after the last reset count
exactly.

``fragment_after_request`` sends 64-byte labeled frames on port 2, whose
lookup requests are pushed, each followed after 12 to 32 idle byte times by
a fragment of 0 to 5 bytes after the start delimiter, and of 8 or 12 bytes in
three more. Port 5 repeats eight of the combinations. A fragment gives the
parser a single beat and counts one RUNT, every labeled frame is forwarded,
and the parser's record check must hold, which the run script reports as a
failure when it does not.
