Interface
=========

The engine connects to eight RGMII PHYs, one 1M x 36 pipelined SRAM and the
board's management processor, which reaches every register through an SPI
port. Formats and rules inside the FPGA are in the specification.

Pins
----

The pinout is ``constraints/enping.lpf``. ``flow/check_pins.py`` checks it
against the package database and the top-level port list (every port bit on one
site, no site twice, each I/O standard on a side that allows it, and every RXC
on a PCLKT pin of its own side).

==================  ======  ==========  =============================================
Pins                Side    Standard    Sites
==================  ======  ==========  =============================================
PHY 0 RGMII (12)    left    LVCMOS25    RXC H2, RX_CTL F1, RXD G1 J4 J5 J3,
                                        TXC K3, TX_CTL K2, TXD J1 H1 K1 K4
PHY 1 RGMII (12)    left    LVCMOS25    RXC G2, RX_CTL K5, RXD L4 L5 M5 M4,
                                        TXC N5, TX_CTL N4, TXD P5 N3 M3 L3
PHY 2 RGMII (12)    left    LVCMOS25    RXC F2, RX_CTL E2, RXD F3 H3 H5 G5,
                                        TXC H4, TX_CTL E1, TXD D2 D1 C1 C2
PHY 3 RGMII (12)    left    LVCMOS25    RXC G3, RX_CTL B2, RXD B1 A2 F5 E5,
                                        TXC E3, TX_CTL F4, TXD D3 C3 D5 E4
Left MDC, MDIO,     left    LVCMOS25    B3, A3, B4
PHY reset
25 MHz reference    left    LVCMOS25    A4 (upper-left PLL input)
PHY 4 RGMII (12)    right   LVCMOS25    RXC J20, RX_CTL K20, RXD K19 K18 J18 H20,
                                        TXC G19, TX_CTL G20, TXD F20 F19 E20 E19
PHY 5 RGMII (12)    right   LVCMOS25    RXC J19, RX_CTL D20, RXD D19 C20 K17 K16,
                                        TXC J16, TX_CTL J17, TXD H17 H18 H16 G16
PHY 6 RGMII (12)    right   LVCMOS25    RXC L19, RX_CTL M20, RXD M19 L16 L17 L18,
                                        TXC M18, TX_CTL N16, TXD M17 N18 P17 N17
PHY 7 RGMII (12)    right   LVCMOS25    RXC L20, RX_CTL P16, RXD R16 R17 T16 N19,
                                        TXC N20, TX_CTL P19, TXD P18 P20 R20 T20
Right MDC, MDIO,    right   LVCMOS25    G18, F17, F18
PHY reset
SRAM control (4)    top     LVCMOS33    CLK A6, CE# B6, WE# E6, ADV/LD# D6
SRAM address (20)   top     LVCMOS33    A0 to A19: E7 D7 C6 C7 E8 D8 C8 B8 A7 A8
                                        D9 E9 C9 D10 E10 B9 C10 A9 B10 A10
SRAM data (36)      top     LVCMOS33    DQ0 to DQ35: A11 B11 C11 D11 E11 B12 C12 D12
                                        E12 A12 A13 B13 C13 D13 E13 A14 C14 D14 E14
                                        A15 B15 C15 D15 E15 A16 B16 C16 D16 B17 C17
                                        A17 B18 A18 B19 A19 B20
Host (6)            bottom  LVCMOS33    SCK R1, CS# T1, MOSI U1, MISO V1, IRQ# U2,
                                        RESET# T3
==================  ======  ==========  =============================================

RGMII outputs use fast slew. RGMII data pass through IDDRX1F and ODDRX1F
cells, and every SRAM pin except ADV/LD# (tied low in the FPGA) and the DQ
output enable uses an I/O register, built from the DDR cells with both data
inputs equal because nextpnr packs no plain flip-flop into the I/O logic.

SRAM interface budget
~~~~~~~~~~~~~~~~~~~~~

The SRAM clock is forwarded inverted, so its rising edge sits in the middle of
the address and data eyes. Read data are captured on the fourth core_clk edge
after the address leaves its output register. Figures marked * are assumed,
not taken from a datasheet, and must be confirmed against the board.

============================================  ============================
Step                                          Time after core edge t
============================================  ============================
SRAM clock edge k at the SRAM                 t + 4 + 2.5* to 4.0* + 0.5*
read data valid at the FPGA pad (k + 2)       t + 28.0 (tKQ 3.0*)
read data held at the FPGA pad (k + 3)        t + 32.5 (tKQX 1.0*)
capture in the input register                 t + 32
margins                                       4.0 ns setup, 0.5 ns hold
============================================  ============================

The hold margin depends on the minimum clock-to-pad delay, which no datasheet
figure bounds here. If the board analysis shrinks it, a DELAYG on the DQ inputs
moves the eye.

Capture margins on routed delays
''''''''''''''''''''''''''''''''

The table above assumes that the DQ input has no delay from pad to input
register and that core_clk reaches the SRAM clock output cell and the DQ input
cells at the same time. With the routed figures the margins are

* hold = 0.5 + (c_out - c_in) + d_in - t_hold
* setup = 4.0 - (c_out - c_in) - d_in - t_setup

where c_out is the core_clk arrival at the ``sram_clk`` ODDRX1F, c_in the
arrival at a DQ IDDRX1F, d_in the pad-to-register delay of that DQ input, and
t_hold and t_setup the input register figures of the timing database. The
routed values are taken from the routed JSON of each variant and seed (clock
net delay to each of the 37 cells, input net delay of each DQ pad) and the
worst DQ bit is entered below. The routed column stays empty until the full
place and route with the shell placement has run.

=======================  ==============  ================
Figure                   Assumed         Routed
=======================  ==============  ================
c_out - c_in             0               not yet routed
d_in, smallest           0               not yet routed
d_in, largest            0               not yet routed
t_hold, t_setup          0, 0            not yet routed
hold margin              0.5 ns          not yet routed
setup margin             4.0 ns          not yet routed
=======================  ==============  ================

If the routed hold margin is not positive, or the board analysis moves a
figure against it, a DELAYG on the DQ inputs moves the eye.

Data bus turnaround
'''''''''''''''''''

A write is never issued in the two cycles after a read, so its address leaves
the FPGA at least three cycles after the read address. The FPGA enables its DQ
outputs with the write data two cycles after the write address. The output
enable comes from a fabric register, not an I/O register, so its delay to the
pad (t_oe) is a routed figure. The SRAM drives DQ from tKQLZ after edge k + 2
of the read and releases it by tKQHZ after edge k + 3.

The table gives the times after the edge t at which the read address leaves its
output register, with the SRAM clock at 2.5 to 4.0 ns clock-to-pad and 0.5 ns
of trace.

=========================================  =======================================
Step                                       Time after core edge t
=========================================  =======================================
read SRAM clock edge k, at the SRAM        t + 7.0 to t + 8.5
SRAM releases DQ (k + 3, tKQHZ 3.0*)       t + 34.0 to t + 35.5 at the SRAM,
                                           t + 34.5 to t + 36.0 at the FPGA
write address leaves the FPGA              t + 24
FPGA drives DQ                             t + 40 + t_oe at the FPGA,
                                           t + 40.5 + t_oe at the SRAM
gap, any corner, t_oe >= 0                 5.0 ns at the SRAM, 4.0 ns at the FPGA
=========================================  =======================================

The gap holds at every combination of the assumed delays, because the SRAM
clock corner moves only the release and t_oe only the FPGA drive. With one idle
cycle the FPGA drove DQ from t + 32 + t_oe, and with a 2.5 ns output delay
against a 4.0 ns SRAM clock it overlapped the release by 0.5 ns.

A read may follow a write in the next cycle. The FPGA releases DQ t_oe after the
end of the write data cycle, by t + 24 + t_oe for a write address at t, and at
the SRAM 0.5 ns later. The read address then leaves at t + 8, and the SRAM
drives DQ from t + 32.0 at the earliest (edge k at t + 15.0, tKQLZ 1.0*). The
two do not overlap while t_oe stays below 7.5 ns at the SRAM pins, or 8.5 ns at
the FPGA pads, which the routed design must show.

=====================================  ==============  ================
Turnaround figure                      Bound           Routed
=====================================  ==============  ================
t_oe, largest DQ bit                   below 7.5 ns    not yet routed
=====================================  ==============  ================

The cost is one SRAM cycle more per host write, three in all. At the SPI
maximum of 156 K words/s that is 0.47 M cycles/s, against 71.4 M reads/s of
hashed lookups and a read budget of 87.5 M/s.

Host SPI port
-------------

The host port is an SPI slave in mode 0 (SCK idle low, data sampled on the
rising edge by both sides), most significant bit first, with SCK at most 10 MHz.
It is oversampled by the 50 MHz reg_clk, so SCK must stay high and low for at
least 40 ns each. MISO changes within 80 ns after the rising SCK edge that
sampled the previous bit and is high impedance while CS# is high.

============  =================================================================
Byte          Content
============  =================================================================
0             command: 0x02 write, 0x0B read, 0x12 write at one address,
              0x1B read at one address
1, 2          register word address, most significant byte first
3             reads only: one dummy byte, MISO undefined
then          32-bit data words. Word k is written to, or read from,
              address A + k (A for 0x12 and 0x1B)
============  =================================================================

A write word takes effect when its 32nd bit has been sampled. A read word is
fetched while the previous word shifts out, or during the dummy byte for the
first word, so it is the register's value at that moment. Raising CS# in the
middle of a word discards that word only. Outside resets every register access
completes within 1 us, so at 10 MHz the next word never waits. An access that
finds the register bus still busy, for example behind a core_clk reset, is
dropped and sets HOST_OVERRUN.

Register map
------------

All registers are 32 bits wide at 16-bit word addresses. Bits not listed read
as zero and are ignored on write, and WO registers read as zero. Registers
below 0x0010 are served in reg_clk, the others in core_clk through a request
and acknowledge handshake.

=======  ==================  ====  =================================================
Address  Name                Type  Content
=======  ==================  ====  =================================================
0x0000   ID                  RO    0x4D504C53
0x0001   VERSION             RO    [0] 1 in the hashed image, [15:8] version
0x0002   SCRATCH             RW    free for the host
0x0003   IRQ_STATUS          W1C   [0] fence done, [1] SRAM write lost, [2] clock
                                   event, [3] MDIO done, [4] host overrun
0x0004   IRQ_ENABLE          RW    same bits as IRQ_STATUS
0x0005   PHY_CONTROL         RW    [0] left PHY reset, [1] right PHY reset (1 holds
                                   the PHYs in reset)
0x0006   MDIO_COMMAND        WO    [15:0] write data, [20:16] register, [25:21] PHY,
                                   [26] read, [27] side (1 right). A write starts a
                                   clause 22 frame and is ignored while one is busy
0x0007   MDIO_STATUS         RO    [16] busy, [15:0] last read data
0x0008   SRAM_DONE           RO    SRAM words written since reg_clk reset
0x0010   FENCE               RW    [0] busy. A write requests a drain fence
0x0011   SRAM_ADDR           RW    [19:0] next SRAM word address. A write also
                                   restarts the data pair
0x0012   SRAM_WDATA          WO    The first write gives word bits 35:32 in [3:0],
                                   the second gives bits 31:0 and queues the word,
                                   and the address then advances by one
0x0013   SRAM_STATUS         RW    [0] write lost (write 1 to clear), [1] writes
                                   pending
0x0020   DESC_INDEX          WO    [5:0] descriptor to commit
0x0021   DESC_BASE           WO    [19:0] base word address
0x0022   DESC_SIZE           WO    [20:0] labels (direct) or words per half (hashed)
0x0023   DESC_SEED           WO    [19:0] hash seed, [31] valid
0x0024   DESC_COMMIT         WO    commits the staged descriptor
0x0030   RW_SELECT           WO    [11:9] egress port, [8:0] rewrite index
0x0031   RW_DATA0..2         WO    rewrite entry bits 31:0, 63:32, 71:64
0x0034   RW_COMMIT           WO    commits the staged rewrite entry
0x0040   IMP_SELECT          WO    [9:7] ingress port, [6:0] imposition index
0x0041   IMP_DATA0..4        WO    imposition entry bits 31:0 up to 143:128
0x0046   IMP_COMMIT          WO    commits the staged imposition entry
0x0050   LOOKUP_STATUS       RO    [5:0] contexts in use, [13:8] peak since last read
0x0051   LOOKUP_STALE        RO    SRAM responses discarded as stale
0x0052   SRAM_READS          RO    SRAM reads issued
0x0053   SRAM_WAIT_MAX       RO    longest wait of a write in core_clk cycles
0x0100   PORT_CONFIG         RW    (+ 16 x port) [0] enable, [1] role (1 attachment),
                                   [13:8] table of the top label
0x0101   PORT_MAC_LOW        RW    (+ 16 x port) staged source MAC bits 31:0
0x0102   PORT_MAC_HIGH       RW    (+ 16 x port) staged source MAC bits 47:32
0x0103   PORT_STATUS         RO    (+ 16 x port) [0] receive clock good, [1] receive
                                   held in reset
0x0104   PORT_MAC_COMMIT     WO    (+ 16 x port) applies both staged MAC words at once
0x0200   EVENT               RO    (+ 32 x port + event code) see Counters
0x4000   TUNNEL              RO    (+ 4 x counter) +0 packets, which latches the bytes,
                                   +1 bytes 31:0, +2 bytes 39:32
=======  ==================  ====  =================================================

PORT_MAC_LOW and PORT_MAC_HIGH read back the staged words, not the address in
use. A write to PORT_MAC_COMMIT copies both staged words into the address in
use in one core_clk cycle, so the host writes LOW, HIGH and then COMMIT.

Table entries
-------------

The bit layouts are those of the packed structures of the package, first field
most significant.

Rewrite entry, 72 bits:

=======  =============  =====================================================
Bits     Field          Meaning
=======  =============  =====================================================
71       valid          clear drops the frame as REWRITE_INVALID
70:69    ethertype      0 IPv4, 1 IPv6, 2 MPLS, 3 from the first payload nibble
68       vlan_enable    add an 802.1Q tag with PCP = traffic class
67:56    vid            VID of that tag
55:48    spare          zero
47:0     dst_mac        destination MAC
=======  =============  =====================================================

Imposition entry, 144 bits:

=======  ===============  ===================================================
Bits     Field            Meaning
=======  ===============  ===================================================
143:120  spare            zero
119      vid_tagged       set for frames tagged with vid, clear for untagged
118:107  vid              VID the entry serves
106:99   ttl              TTL of every imposed label
98:96    tc               TC of every imposed label and the traffic class
95:84    counter_index    tunnel counter
83:75    rewrite_index    rewrite entry at the egress port
74:72    egress_port      network port
71       valid            clear drops the frame as IMPOSITION_INVALID
70:69    count            labels imposed, 1 to 3
68:60    spare            zero
59:40    label2           innermost label when count is 3
39:20    label1
19:0     label0           outermost label
=======  ===============  ===================================================

The table descriptor holds base, size, seed and valid as in the DESC
registers. The SRAM word formats (two 18-bit slots per direct word, label and
result in a hashed bucket) are given in the specification.

Loading tables
--------------

The host keeps a shadow copy of every table and writes whole words, so the
engine never reads, modifies and writes a word. A burst (command 0x12 at
SRAM_WDATA after one SRAM_ADDR write) writes one 36-bit word per 64 SCK cycles.

==========================================  ============  =============
Load                                        Words         Time at 10 MHz
==========================================  ============  =============
full direct table, one 20-bit label space   524,288       3.4 s
both direct label spaces (whole SRAM)       1,048,576     6.7 s
hashed region of 2 x 65,536 buckets         131,072       0.84 s
one descriptor, rewrite or imposition       1             5 to 8 words of SPI
==========================================  ============  =============

A hashed insertion writes the entries of its move chain from the free end, one
word each, copying every entry into its alternate bucket before the old bucket
is overwritten. SRAM_DONE lets the host see that its words have been written
before it relies on them.

Counters
--------

Each port has 32 event counters at ``0x0200 + 32 x port + code``.

====  ==================  ============  =================================================
Code  Name                Port          Counted when
====  ==================  ============  =================================================
0     RX_OK               ingress       a frame arrived with good FCS and length
1     TX_OK               egress        a frame was handed whole to the transmit MAC
2     FCS_ERROR           ingress       bad FCS
3     RUNT                ingress       shorter than 64 bytes
4     OVERSIZE            ingress       longer than 1536 bytes
5     RX_ABORT            ingress       RX_ER, or the frame was cut by a clock loss or reset
6     INGRESS_OVERFLOW    ingress       ingress buffer or request queue full
7     NOT_MPLS            ingress       non-MPLS frame on a network port
8     TTL_EXPIRED         ingress       top label TTL 0 or 1
9     NO_ENTRY            ingress       empty slot, or no bucket holds the label
10    DROP_RESULT         ingress       the table said drop
11    NEXT_AT_BOTTOM      ingress       'next' on the bottom label or past the window
12    TERM_NOT_BOTTOM     ingress       'terminate' on a label above the bottom
13    OUT_OF_RANGE        ingress       direct label beyond the table, or invalid descriptor
14    LOOKUP_RESET        ingress       decision lost to a lookup_clk reset
15    IMPOSITION_INVALID  ingress       no usable imposition entry
16    EGRESS_FULL         egress        the frame did not fit in the egress queue
17    REWRITE_INVALID     egress        rewrite entry invalid
18    CLOCK_LOSS          the port      the receive clock left its window
19    RX_FIFO_FULL        ingress       a frame started while the receive FIFO was full
====  ==================  ============  =================================================

Which counters a frame updates, and with what length, is given in the
specification (sections MAC, Ingress buffer and release, and Counters).

Every counter wraps and is never cleared by the host, so the host works with
differences. A tunnel counter read returns the packets and latches the bytes of
the same instant for the two following reads.

Interrupts
----------

IRQ# (active low, push-pull) is low while any bit of IRQ_STATUS AND IRQ_ENABLE
is set. A status bit is set by its event and cleared by writing 1 to it.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows.

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
A host SRAM word write and a lookup read of    The read returns the whole old or the whole new
the same word                                  word. Which one is free.
A host write and a hashed read pair            No write is issued between the two reads of a
                                               pair, so both buckets are seen at one instant.
A cuckoo move and a lookup of a moving key     Every word write leaves the key in one of its
                                               two buckets, so the lookup finds it.
A commit and a read of one imposition entry    The reader sees the whole old or the whole new
                                               entry. Which one is free.
A commit and a read of one rewrite entry       The same, one word wide.
A descriptor commit and a walk using it        Each iteration reads the whole descriptor once.
                                               Iterations of one walk may see different
                                               versions.
Several ingress ports to one egress queue      The bus serializes whole frames in round-robin
                                               order. Frames of one ingress port keep their
                                               order, and the order between ports is free. A
                                               frame that does not fit is dropped as
                                               EGRESS_FULL.
Two updates of one tunnel or event counter     Both are counted, in either order.
A host counter read and an update              The read returns the value before or after the
                                               update. Which one is free.
A fence request and traffic                    The fence waits for every frame whose start of
                                               frame entered the parser before the request.
                                               Frames entering later are not waited for.
A second fence request while one is busy       Ignored. The host polls FENCE until bit 0 clears.
A PORT_CONFIG write and a frame                A frame is parsed with the configuration in
                                               force at its start of frame.
A PORT_MAC_COMMIT and a frame built at its     The header carries the whole old or the whole
egress port                                    new source address. Which one is free.
=============================================  ================================================
