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
cells, and every SRAM pin except ADV/LD# (tied low in the FPGA) uses I/O
registers. Address, control and write data leave from ODDRX1F cells with both
data inputs equal, because nextpnr packs no inferred flip-flop into the I/O
logic. The output enable of each DQ pin is an OFS1P3BX whose output reaches
only the T input of the pin's BB, so nextpnr packs it as that pin's tristate
register.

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
routed figures come from the eight runs of ``make full`` at fe74643 (both
variants on seeds 1 to 4). d_in is the input net delay of each DQ pad in the
routed design, printed by ``flow/crossings.py --io``. In every run all 36 DQ
pads reach their IDDRX1F over the dedicated 0.05 ns wire.

c_out and c_in come from ``flow/clock_skew.py``, which walks the routed
core_clk tree from its DCCA to each of the 37 cells and adds the delays that
nextpnr's speed 8 database gives the pips on the way. Every path to an I/O
register crosses the same kinds of pip, and in all eight runs core_clk reaches
``sram_clk`` and every DQ register 0.300 ns after its root pin, so c_out - c_in
is 0 (``clock_skew.txt`` of each run). The database gives the spine and branch
wires of the global network no delay at all, and the ECP5 and ECP5-5G Family
Data Sheet could not be read where the check was written, so the skew of those
wires stays assumed at 0.30 ns* either way. The ``sram_clk`` cell sits at the
west end of the top edge and the DQ cells run from the middle to the east end,
in both upper quadrants, so the figure for the whole network applies.

============================  ==============  ==========================================
Figure                        Assumed         Routed, all eight runs at fe74643
============================  ==============  ==========================================
c_out - c_in, pips            0               0
c_out - c_in, global wires    0               -0.30 to +0.30 ns*
d_in, smallest                0               0.05 ns
d_in, largest                 0               0.05 ns
t_hold, t_setup               0, 0            0.197, 0.305 ns (IDDRX1F, Trellis speed 8)
hold margin                   0.5 ns          0.05 ns
setup margin                  4.0 ns          3.34 ns
============================  ==============  ==========================================

Every run gives the same figures, so the margins apply to each of them. The
hold margin rests on the assumed 0.30 ns* of the global wires.

If the routed hold margin is not positive, or the board analysis moves a
figure against it, a DELAYG on the DQ inputs moves the eye.

Data bus turnaround
'''''''''''''''''''

A write is never issued in the two cycles after a read, so its address leaves
the FPGA at least three cycles after the read address. The FPGA enables its DQ
outputs with the write data two cycles after the write address. Each DQ pin's
output enable is the tristate register in the pin's own I/O logic, loaded in
step with the write data, so its delay to the pad (t_oe) is the same in every
layout. The SRAM drives DQ from tKQLZ after edge k + 2 of the read and
releases it by tKQHZ after edge k + 3.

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

=================================  ============  =======================================
Turnaround figure                  Bound         Routed, all eight runs at fe74643
=================================  ============  =======================================
tristate register, CLK to IOLTO                  0.76 ns (Trellis speed 8, TSREG)
route to the buffer's enable                     0.05 ns (dedicated wire)
buffer, T to pad, LVCMOS33                       2.11 to 2.54 ns (Trellis speed 8)
t_oe, largest DQ bit               below 7.5 ns  3.36 ns
=================================  ============  =======================================

t_oe leaves 4.14 ns of the bound, and 5.14 ns at the FPGA pads. The bound takes
the assumed earliest SRAM clock (2.5 ns*) and tKQLZ (1.0*). The database puts
the SRAM clock output at 2.66 ns at the least (0.74 ns ODDRX1F, 0.10 ns wire,
1.82 ns buffer), which would move it to 7.66 ns. core_clk reaches the
tristate registers and the SRAM clock's output register over the same kinds of
pip, and ``flow/clock_skew.py`` gives them the same arrival in every run, so
t_oe and the SRAM clock count from the same edge.

``flow/turnaround.py`` adds the register, route and buffer figures for every DQ
pad of a routed run, taking the route from the run's own SDF. It fails a run
whose largest t_oe is not below 7.5 ns or whose enable register is not clocked
on the rising edge of core_clk, and ``make full`` runs it on every run.

I/O timing that nextpnr does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 takes no input or output delay from the LPF. It reports a path
between a pad and a register only as an unconstrained maximum delay, and it
models every primary clock network as zero delay from its DCCA to every clock
pin. No pin timing below is therefore checked by the tool, and the clock
skew in it comes from ``flow/clock_skew.py``. We budget each
interface by hand from three sources: the routed figures that
``flow/crossings.py --io`` prints for a run, the Trellis speed 8 timing
database that nextpnr is built from, and figures marked * that are assumed
and must be confirmed against the PHY, host and FPGA datasheets. Every routed
figure in this document comes from the eight runs of ``make full`` at fe74643
(both variants on seeds 1 to 4), read with ``flow/crossings.py --io`` and
from each run's ``clock_skew.txt`` and ``turnaround.txt``. Where the runs
differ, a table gives the range over all eight and names the run that sets
the worst end, and every derived figure combines the worst routes of any of
the runs. Derived figures are rounded on the side that shrinks the margin.

RGMII receive budget
~~~~~~~~~~~~~~~~~~~~

Each RXD and RX_CTL pin is captured by an IDDRX1F in the I/O logic beside its
own pad, clocked by its port's RXC. RXC enters on a PCLKT pin and reaches the
primary clock network through the port's own DCCA (``rx_clock_buffer`` in
``mac_port``), not one that nextpnr adds. The PHY delays RXC internally, so the
data arrive centred on both edges. RXC travels with its data, so its
+/-100 ppm offset does not enter this budget and is absorbed by the receive
FIFO.

==============================================================  ==============
Step                                                            Time
==============================================================  ==============
half period of RXC, 125 MHz                                     4.0 ns
data valid before each RXC edge at the FPGA pin (PHY delay on)  1.0 ns*
data valid after each RXC edge at the FPGA pin                  1.0 ns*
RXC against RXD and RX_CTL on the board                         +/-0.1 ns*
IDDRX1F setup at the pins, clock from a PCLKT pin               0.52 ns*
IDDRX1F hold at the pins, clock from a PCLKT pin                0.52 ns*
setup margin                                                    0.38 ns
hold margin                                                     0.38 ns
==============================================================  ==============

The pin setup and hold of the IDDRX1F include the insertion delay of the
primary clock network, which nextpnr cannot give. They hold only for the cell
arrangement above, and the routed design keeps it. In all eight runs at
fe74643 each RXD and RX_CTL pad reaches its IDDRX1F over the dedicated 0.05 ns
wire with no fabric between. Each RXC runs from its pad over the dedicated
PCLKT wires to the DCCA of its port, which is placed in an edge clock buffer of
its own side (LDCC0 to LDCC3 for ports 0 to 3, RDCC0 to RDCC3 for ports 4 to
7). That route is five pips and 0.25 ns, with no fabric wire, in every run.
``flow/crossings.py`` fails a run in which any RGMII pin lacks its I/O
register. nextpnr's own arcs (0.305 ns setup and 0.197 ns hold at the IDDRX1F,
0.83 to 0.88 ns through the input buffer for clock and data alike) would leave
the clock 0.20 ns behind the data and show larger margins, because the clock
network counts as zero.

RGMII transmit budget
~~~~~~~~~~~~~~~~~~~~~

TXD, TX_CTL and TXC of a port leave from ODDRX1F cells in the I/O logic of
their own pads, all clocked by core_clk. TXC is an ODDRX1F with constant data
(1 on the rising edge, 0 on the falling edge), so it leaves edge-aligned with
the data, and the PHY's internal delay on TXC centres it.

==============================================================  ==============
Step                                                            Time
==============================================================  ==============
TXC period, core_clk from the 25 MHz reference                  8.0 ns,
                                                                +/-50 ppm*
data against TXC allowed at the FPGA pins (PHY delay on)        +/-0.5 ns*
ODDRX1F clock to pad, spread inside a port (routed)             0 ns
output buffer spread, LVCMOS25 fast slew                        0.03 ns
core_clk skew between the I/O logic of one port, pips (routed)  0 ns
core_clk skew between the I/O logic of one port, global wires   0.2 ns*
TXC against TXD and TX_CTL on the board                         +/-0.1 ns*
worst skew at the PHY                                           0.33 ns
margin                                                          0.17 ns
==============================================================  ==============

In all eight runs at fe74643 every transmit pin is driven from its ODDRX1F
over the dedicated 0.10 ns wire. The ODDRX1F clock to output (0.74 ns) and the
output buffer (1.74 to 1.77 ns) are the same for every pin of a port, so only
their spread counts. The core_clk skew is split as for the SRAM capture above.
The pips on the way to every ODDRX1F are of the same kinds, and
``flow/clock_skew.py`` gives each of the eight ports a spread of 0 in every
run, with core_clk at all 48 transmit registers 0.300 ns after its root pin.
That routed figure replaces the pip share of the skew. The global wires have
no delay in the database, so their share stays assumed. The six cells of a
port sit in one quadrant, on one spine and within six rows, so those wires
are assumed to add less than the whole network's 0.30 ns*, and the 0.2 ns*
of this budget is kept for them. The paths from the core_clk registers into
the ODDRX1F data inputs are ordinary core_clk paths and are timed by nextpnr.

MDIO budget
~~~~~~~~~~~

MDC is reg_clk / 22, 440 ns with 220 ns high and low. MDC, MDIO and the MDIO
output enable are driven from reg_clk registers through one LUT each, on fabric
routes. MDIO changes on the reg_clk edge that lowers MDC, and read data are
taken through the two-flop synchronizer one reg_clk cycle before MDC rises.

===========================================================  ===================
Step                                                         Time
===========================================================  ===================
reg_clk edge to MDC pad input, routed                        6.81 to 8.17 ns
reg_clk edge to MDIO pad input, data and enable, routed      6.88 to 9.73 ns
output buffer, LVCMOS25                                      1.77 to 1.94 ns
MDIO change against falling MDC at the pins                  3.1 ns at most
MDIO setup and hold at rising MDC (10 ns* required)          216.9 ns each
PHY read data valid after MDC rises at the PHY               300 ns* at most
MDIO pad to synchronizer, routed, with input buffer          6.3 to 7.3 ns
read data seen at the pin, after MDC leaves its register     372.7 ns or later
read data valid at the pin, after the same edge              311.0 ns at most
read margin                                                  61.7 ns
===========================================================  ===================

The routes are those of the eight runs at fe74643. The slowest MDC is in
hashed seed 1, the fastest in direct seed 1 and the slowest MDIO input in
hashed seed 2. The MDIO data take 6.88 to 9.08 ns, the slowest in hashed seed
1, and the MDIO enable 7.80 to 9.73 ns, the slowest in direct seed 1. Setup
and hold are each half period less the 3.1 ns by which MDIO can move against
MDC at the pins. The read line counts 420 ns from the edge that raises MDC to
the sampling edge, less two synchronizer cycles (40 ns) and the slowest input
route and buffer (7.3 ns). The PHY's 300 ns* counts from MDC at its pin,
10.5 ns after that edge with 0.5 ns* of board, and another 0.5 ns* of board
brings the data back.

The period leaves margin for the reference. With reg_clk 100 ppm* fast, MDC is
439.96 ns, 40 ns above the 400 ns minimum of clause 22, and each phase is
219.98 ns against 160 ns.

Host SPI port
-------------

The host port is an SPI slave in mode 0 (SCK idle low, data sampled on the
rising edge by both sides), most significant bit first, with SCK at most 10 MHz.
It is oversampled by the 50 MHz reg_clk, so SCK must stay high and low for at
least 40 ns each. CS# stays high for at least 40 ns between transactions. MISO
changes within 80 ns after the rising SCK edge that sampled the previous bit.
It is driven from at most 80 ns after CS# falls and is high impedance from at
most 80 ns after CS# rises, so another device on the line must wait that long
before it drives MISO.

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

A write word takes effect when its 32nd bit has been sampled. The first read
word is fetched during the dummy byte, and every later word when the host
samples the first bit of the word before it, so a word is the register's value
at that moment. A read acts on its register (a TUNNEL +0 read latches the
bytes, a LOOKUP_STATUS read restarts the peak) only when the host samples the
word's first bit. The word fetched after the last one the host starts is never
shifted out and has no effect on any register. Raising CS# in the middle of a
write word discards that word only, and a read word whose first bit was
sampled counts as read. Outside resets every register access
completes within 1 us, so at 10 MHz the next word never waits. An access that
finds the register bus still busy, for example behind a core_clk reset, is
dropped and sets HOST_OVERRUN.

SPI timing budget
~~~~~~~~~~~~~~~~~

SCK and MOSI share one two-flop synchronizer in reg_clk, which the reg_clk
reset clears, and CS# has a two-flop synchronizer of its own without a reset,
so that it follows the pin through a reset. The slave takes MOSI in the
reg_clk cycle that first sees SCK high. The sampling edge therefore falls 0 to
20 ns after SCK reaches its synchronizer, and MOSI must be stable over that
window. MISO and its output enable are driven from reg_clk registers through
a tristate buffer at the pin.

===========================================================  ===================
Step                                                         Time
===========================================================  ===================
input buffer, LVCMOS33                                       0.97 ns at most
SCK pad to synchronizer, routed                              2.76 to 3.05 ns
CS# pad to synchronizer, routed                              2.67 to 2.83 ns
MOSI pad to synchronizer, routed                             2.70 to 2.84 ns
MOSI hold margin, SCK high 40 ns, host hold 0 ns*            19.6 ns
MOSI setup margin, SCK low 40 ns, host output delay 10 ns*   29.9 ns
CS# low before the first rising SCK                          21 ns required
rising SCK at the pin to MISO at the pin                     69.6 ns at most
MISO margin at 10 MHz, board 0.5 ns*, host setup 10 ns*      19.9 ns
rising CS# at the pin to MISO released at the pin            70.2 ns at most
===========================================================  ===================

The routes are those of the eight runs at fe74643. SCK takes 2.76 ns in
direct seed 2, 3.05 ns in direct seed 1, 3.04 ns in direct seed 3 and 2.89 to
2.91 ns in the others. CS# is slowest (2.83 ns) in hashed seeds 2 to 4, and
MOSI (2.84 ns) in direct seeds 2 and 4. The MISO register reaches its pad in
3.20 to 3.34 ns, and the enable register reaches the buffer's T input through
one inverting LUT in 3.41 to 3.83 ns (largest in direct seed 4 and hashed seed
1).

The MISO line adds the SCK route and buffer (4.02 ns), one cycle to catch
the edge, two more through the synchronizer and the shift register (60 ns),
and the register to the pad (3.34 ns routed, 2.19 ns buffer). It leaves
10.4 ns inside the 80 ns stated above for the reg_clk insertion delay that
nextpnr cannot give. CS# needs one reg_clk cycle of lead because its
synchronizer may resolve one cycle later than SCK's. In each run CS# reaches
its synchronizer before SCK, by 0.06 ns (hashed seed 4) to 0.38 ns (direct
seed 1). The slowest CS# route against the fastest SCK route of any run puts
it 0.07 ns after SCK, so 20.1 ns would do, and the stated 21 ns keeps most of
a nanosecond for later placements.

The output enable follows CS# by the same steps as MISO follows SCK. CS#
reaches its synchronizer in 3.8 ns with the buffer, and then takes one cycle
to catch, two through the synchronizer and the enable register (60 ns). The
enable route (3.83 ns at most) and the buffer from T to the pad (2.54 ns in
the Trellis speed 8 database) bring the release to 70.2 ns. Synthesis keeps a
high-impedance state only at a top-level port, so the buffer is placed in the
top level. The pin check (``flow/check_pins.py`` with ``--netlist``) fails
unless MISO, both MDIO pins and the 36 DQ pins are driven by a tristate buffer
with a live enable in the synthesized netlist.

Register map
------------

All registers are 32 bits wide at 16-bit word addresses. Bits not listed read
as zero and are ignored on write, and WO registers read as zero. Registers
below 0x0010 are served in reg_clk, the others in core_clk through a request
and acknowledge handshake.

=======  ==================  ====  ====================================================
Address  Name                Type  Content
=======  ==================  ====  ====================================================
0x0000   ID                  RO    0x4D504C53
0x0001   VERSION             RO    [0] 1 in the hashed image, [15:8] version (3)
0x0002   SCRATCH             RW    free for the host
0x0003   IRQ_STATUS          W1C   [0] fence done, [1] SRAM write lost, [2] clock
                                   loss (a port counted CLOCK_LOSS), [3] MDIO done,
                                   [4] host overrun
0x0004   IRQ_ENABLE          RW    same bits as IRQ_STATUS
0x0005   PHY_CONTROL         RW    [0] left PHY reset, [1] right PHY reset (1 holds
                                   the PHYs in reset), 3 after RESET#
0x0006   MDIO_COMMAND        WO    [15:0] write data, [20:16] register, [25:21] PHY,
                                   [26] read, [27] side (1 right). A write starts a
                                   clause 22 frame and is ignored while one is busy
0x0007   MDIO_STATUS         RO    [16] busy, [15:0] last read data
0x0008   SRAM_DONE           RO    SRAM words written since reg_clk reset
0x0009   RESET_SEEN          W1C   [0] core_clk reset seen, [1] lookup_clk reset
                                   seen, both set by a reg_clk reset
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
0x0052   SRAM_READS          RO    SRAM reads issued since core_clk reset
0x0053   SRAM_WAIT_MAX       RO    longest wait of a write in the SRAM controller's
                                   buffer since core_clk reset, in core_clk cycles
                                   as the specification counts them (SRAM
                                   controller), at most 64
0x0100   PORT_CONFIG         RW    (+ 16 x port) [0] enable, [1] role (1 attachment),
                                   [13:8] table of the top label. 0 after RESET#,
                                   so every port starts disabled
0x0101   PORT_MAC_LOW        RW    (+ 16 x port) staged source MAC bits 31:0
0x0102   PORT_MAC_HIGH       RW    (+ 16 x port) staged source MAC bits 47:32
0x0103   PORT_STATUS         RO    (+ 16 x port) [0] receive clock good, [1] receive
                                   held in reset
0x0104   PORT_MAC_COMMIT     WO    (+ 16 x port) applies both staged MAC words at once
0x0200   EVENT               RO    (+ 32 x port + event code) see Counters
0x4000   TUNNEL              RO    (+ 4 x counter) +0 packets, which latches the bytes,
                                   +1 bytes 31:0, +2 bytes 39:32
=======  ==================  ====  ====================================================

PORT_MAC_LOW and PORT_MAC_HIGH read back the staged words, not the address in
use. A write to PORT_MAC_COMMIT copies both staged words into the address in
use in one core_clk cycle, so the host writes LOW, HIGH and then COMMIT.

Every register above except the counters listed under After RESET# reads its
listed reset value after RESET# (zero where none is given). Reset values of the
reg_clk registers other than PHY_CONTROL also follow a reg_clk reset alone,
while PHY_CONTROL and the core_clk registers (PORT_*, SRAM_ADDR, the staged
descriptor, rewrite and imposition words) keep their values through any domain
reset that RESET# does not cause. The enable bit of PORT_CONFIG acts on both
directions, as the specification sets out: a disabled port discards every frame
that starts on it, uncounted, and transmits nothing, counting TX_DISABLED for
each frame the engine directs to it.

Both PHY sides are held in reset after configuration and after the board
reset, when PHY_CONTROL reads 3. A reg_clk reset alone keeps PHY_CONTROL, like
the port configuration. The host releases them
by writing 0 to PHY_CONTROL, and a port receives once its clock has been
qualified, 131 us to 148 us after the PHY starts RXC (PORT_STATUS bit 0 reads
1). The testbench cases release both sides first in their setup, as a driver
does.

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

Labeled frames
--------------

A network port looks at the first seven stack entries after the Ethernet
header. An entropy label indicator (label 7) and the entropy label after it
are skipped. The entry after an ELI is an entropy label whatever its value,
even 7. They are never looked up, cost no SRAM read and count in neither
SRAM_READS nor any tunnel counter. The TTL and traffic class are taken from the
first entry that is neither of the two, and that traffic class becomes the
PCP of the egress tag.

=========================================  =========================================================
Frame on a network port                    Result
=========================================  =========================================================
EtherType other than 0x8847                dropped as NOT_MPLS
an ELI with S=1, an ELI in the seventh     dropped as ENTROPY_MALFORMED, no lookup
entry, or only pairs down to S=1
first real label TTL 0 or 1                dropped as TTL_EXPIRED, no lookup
request queue full                         dropped as INGRESS_OVERFLOW
a terminate on the last real label at or   forwarded with the Ethernet header and every entry down
above the S=1 entry                        to the S=1 entry removed, pairs included
pairs and no S=1 in the seven entries      the last real label ends the walk, and a terminate
                                           there is dropped as TERM_NOT_BOTTOM with no tunnel count
=========================================  =========================================================

The first row that applies decides. The entries below S=1 are payload and are
never checked. The full rules are in the specification (Parser and ports).

After RESET#
------------

RESET# is held low for at least 200 ns. It returns every host register except
the counters listed below to its reset value, so every port comes up disabled.
The engine is running again three reg_clk cycles (60 ns) after RESET# rises
with the PLL locked, and each receive side runs 131 to 148 us after its PHY's
receive clock is present (PORT_STATUS bit 0). The following survive RESET#,
because they have no reset:

* the 64 table descriptors in the lookup engine,
* the rewrite entries of every egress port and the imposition entries of
  every ingress port,
* the external SRAM, as long as the board keeps it powered,
* the event and tunnel counters and LOOKUP_STALE.

A register access or SPI transaction in progress at RESET# is abandoned, and
frames in flight are lost without counting. A fence or MDIO frame busy at
RESET# ends with no completion. The core_clk reset still closes a busy fence,
but its event has passed the reg_clk synchronizer at most four core_clk and
four reg_clk cycles (112 ns) after RESET# falls, while the reg_clk registers
are still in reset, so IRQ bit 0 is not set. No frame is received before a port
is enabled, so no stale entry can be used if the driver enables ports last. The
driver therefore brings the engine to a known state in this order:

#. Read ID, and VERSION for the variant. Write 3 to RESET_SEEN and 0x1F to
   IRQ_STATUS, then set IRQ_ENABLE.
#. Release the PHYs (PHY_CONTROL 0) and set them up through MDIO.
#. Write the SRAM words of every table it will use, from its shadow copy.
   Only a driver that knows the SRAM kept its power and that its shadow is
   current may skip this.
#. Write every descriptor that an enabled port or an SRAM result can name,
   and write the others with valid clear, because a 'next' result can name
   any of the 64 tables.
#. Write every rewrite entry that a result or an imposition entry names, and
   every imposition entry of each port that will be an attachment port,
   writing valid clear into the entries it does not use (the VLAN ID of a
   frame selects among all 128).
#. Read the event and tunnel counters and LOOKUP_STALE as the base of later
   differences.
#. Write PORT_MAC_LOW, PORT_MAC_HIGH and PORT_MAC_COMMIT of every port that
   will transmit, including ports whose receive side stays disabled.
#. Write PORT_CONFIG of each port with its role, table and the enable bit,
   last.

Steps 3 to 7 may come in any order, and no fence is needed, because no frame
is in flight until step 8. A port enabled before its receive clock is
qualified starts receiving at the first frame after qualification.

Counters
--------

Each port has 32 event counters at ``0x0200 + 32 x port + code``.

====  ==================  ============  ====================================================
Code  Name                Port          Counted when
====  ==================  ============  ====================================================
0     RX_OK               ingress       a frame arrived with good FCS and length
1     TX_OK               egress        a frame was handed whole to the transmit MAC
2     FCS_ERROR           ingress       bad FCS
3     RUNT                ingress       shorter than 64 bytes
4     OVERSIZE            ingress       longer than 1536 bytes
5     RX_ABORT            ingress       RX_ER, or a clock loss or reset cut the frame
                                        (specification, PHY reset)
6     INGRESS_OVERFLOW    ingress       ingress buffer or request queue full
7     NOT_MPLS            ingress       non-MPLS frame on a network port
8     TTL_EXPIRED         ingress       first real label TTL 0 or 1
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
20    ENTROPY_MALFORMED   ingress       malformed entropy-label stack on a network port
21    TX_DISABLED         egress        the egress port was disabled
====  ==================  ============  ====================================================

Which counters a frame updates, and with what length, is given in the
specification (sections MAC, Parser and ports, Ingress buffer and release, and
Counters).

Every counter wraps and is never cleared by the host, so the host works with
differences. A tunnel counter read returns the packets and latches the bytes of
the same instant for the two following reads.

Interrupts
----------

IRQ# (active low, push-pull) is low while any bit of IRQ_STATUS AND IRQ_ENABLE
is set. A status bit is set by its event and cleared by writing 1 to it.

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is given
below. "Free" means that the RTL gives either order and the host must accept
both. The rows were read from the RTL. Rows marked (a) describe a path that no
testbench case exercised when the table was written.

SRAM and lookup tables
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
A host SRAM word write and a lookup read of    The read returns the whole old or the whole new
the same word                                  word, in the order the SRAM controller issues
                                               them. Reads go first until the write has waited
                                               61 cycles in the controller's write buffer, and
                                               it is issued within 64, so the order is free. A
                                               read accepted after the write can return the old
                                               word.
A host write and a hashed read pair            No write is issued between the two reads of a
                                               pair, so both buckets are seen at one instant.
A cuckoo move and a lookup of a moving key     Every word write leaves the key in one of its
                                               two buckets, so the lookup finds it.
A descriptor commit and a walk using that      The whole descriptor is written in the
table                                          lookup_clk cycle in which the engine takes
                                               the commit from the request crossing. An issue
                                               in that cycle or earlier reads the old
                                               descriptor, a later one the new. Iterations of
                                               one walk may see different versions.
A descriptor commit and a lookup request       The commit goes first through the holding
offered in the same cycle                      register. The request waits.
Lookup requests of several ports               The ingress arbiter takes them in round-robin
                                               order, and a request takes the lowest free
                                               context. Decisions of one port leave in request
                                               order. The order between ports is free.
=============================================  ================================================

Table commits and header builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A staging register write and its commit never meet, because the register bus
serves one access at a time and a commit holds the bus until its target takes
it.

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
RW_COMMIT and a header build of the same       The entry is one 72-bit word. The commit is
rewrite entry                                  written in the cycle after it is accepted, and
                                               the port does not pop a descriptor in that
                                               cycle. A frame whose descriptor was popped
                                               before the write gets the whole old entry, a
                                               later one the whole new entry.
Two RW_COMMIT writes in a row                  A commit is accepted at most every second
                                               cycle. Each is written whole, in order.
IMP_COMMIT and a header build of the same      A commit accepted while the port fetches an
imposition entry                               entry waits until the four-word fetch ends, then
                                               writes its four words in four consecutive
                                               cycles. A frame that reaches its fetch while the
                                               commit is pending waits for the write. A header
                                               is built from the whole old or the whole new
                                               entry.
PORT_MAC_LOW or PORT_MAC_HIGH and a header     The two writes only stage their words, so a
build on that port                             header built between them carries the address in
                                               use whole.
PORT_MAC_COMMIT and a header build on that     Both staged words are copied into the address in
port                                           use in one cycle. The port samples the whole
                                               address once per frame, two cycles after it pops
                                               the frame's descriptor, so a header carries the
                                               whole old or the whole new address. Which one is
                                               free.
PORT_CONFIG and a frame on that port           A frame is parsed with the enable, role and
                                               top table in force at its start of frame. The
                                               register is written whole in one cycle. A frame
                                               in progress when the port is disabled is
                                               finished, and one in progress when the port is
                                               enabled is discarded whole.
PORT_CONFIG and a frame sent to that port      A frame is refused at admission under the
                                               enable in force in the cycle before its first
                                               bus beat reaches the egress block, and
                                               discarded at the head of the queue under the
                                               enable in force two cycles after its descriptor
                                               is popped, when the port's MAC is sampled. A
                                               frame past that point is finished. For a
                                               frame admitted just before the write, which
                                               setting it meets at the head is free.
=============================================  ================================================

Counters and status
~~~~~~~~~~~~~~~~~~~

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
An EVENT read and an update of that counter    The read takes the port's update slot for one
                                               cycle. It returns every event applied before
                                               that slot. An event that arrives in the same
                                               cycle, is still pending or waits in the
                                               port's two-entry event buffer is counted after
                                               the read. No event is lost.
Two updates of one event counter               Both are counted, in either order.
A TUNNEL +0 read and an update of that         An admission in the same cycle goes first and is
counter                                        included. A DROP_RESULT update that waits in
                                               the two-entry drop buffer is counted after the
                                               read. Updates still in the pipeline are
                                               forwarded, so packets and bytes come from one
                                               instant.
Two updates of one tunnel counter              Both are counted, also in consecutive cycles.
TUNNEL +1 or +2 after reads of other           They return the bytes latched by the most
counters                                       recent +0 word that the host clocked out, of
                                               any counter.
SRAM_READS or SRAM_WAIT_MAX and an update      The value of the cycle in which the access
                                               starts. Reads issued in that cycle are counted
                                               after it.
LOOKUP_STALE and a discard                     The value of the cycle in which the access
                                               starts. A discard in the core half is counted
                                               two cycles after it, one in the engine about
                                               four core_clk cycles after it, because it
                                               crosses as a two-bit gray count.
LOOKUP_STATUS and a new context peak           The read returns the peak since the previous
                                               read up to the cycle in which the word is
                                               fetched. When the host starts shifting the word
                                               out, the peak restarts from the highest count
                                               since that cycle, so no peak is lost between
                                               two reads. The count itself is a few cycles
                                               old, because it crosses with a toggle
                                               handshake.
SRAM_DONE and a completed word                 A word is counted about four reg_clk cycles
                                               after its data cycle, because the count crosses
                                               as a gray code.
An IRQ_STATUS write of 1 and an event of the   The event wins and the bit stays set.
same bit in the same cycle
=============================================  ================================================

Fence and MDIO
~~~~~~~~~~~~~~

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
A FENCE write and traffic                      The fence waits for every frame whose start of
                                               frame entered the parser before the generation
                                               flipped. Frames entering later are not waited
                                               for.
A FENCE write while SRAM words are pending     The request is held until every accepted word
                                               has been written, and only then flips the
                                               generation. FENCE bit 0 reads 1 from the write
                                               on.
A second FENCE write while the first is held   Both become one fence.
for SRAM words
A FENCE write that reaches the fence while     Ignored, with no flag. Bit 0 clears and IRQ bit
one is busy                                    0 is set when the first fence completes. The
                                               host must request again if it needs a fence
                                               after its later writes.
An MDIO_COMMAND write while a frame is busy    Ignored, with no flag. A command is accepted
                                               from the first reg_clk cycle in which
                                               MDIO_STATUS bit 16 reads 0. The host polls that
                                               bit or waits for IRQ bit 3.
A PHY_CONTROL write that puts a running side   Each port of that side counts one CLOCK_LOSS,
in reset, and traffic on that side             the frame it was receiving ends as RX_ABORT or
                                               is lost uncounted (specification, PHY reset),
                                               and frames sent to it count TX_OK and are lost
                                               on the line. Receive runs again 131 us to 148 us
                                               after the side is released. The other side is
                                               not affected.
An MDIO frame to a side in reset               No PHY answers, so a read returns 0xFFFF from
                                               the pull-up.
=============================================  ================================================

Host accesses and resets
~~~~~~~~~~~~~~~~~~~~~~~~

Registers at 0x0010 and above are served in core_clk through one request and
acknowledge handshake, so at most one such access is in progress.

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
An SPI word for a core_clk register while an   Dropped, and IRQ bit 4 (HOST_OVERRUN) is set.
earlier one is still in progress               An SRAM_ADDR or SRAM_WDATA word that is dropped
                                               also sets SRAM_STATUS bit 0 and IRQ bit 1.
An SPI word for a reg_clk register while a     Served if the access in progress is a write,
core_clk access is in progress                 dropped with HOST_OVERRUN if it is a read.
A core_clk reset and an access raised but not  The access waits through the reset and is served
yet acknowledged                               again after it. SRAM words and commits are
                                               written from the same staged data.
A core_clk reset and an access already         Not repeated. SRAM words, IMP_COMMIT,
acknowledged                                   RW_COMMIT and DESC_COMMIT complete through the
                                               reset. An accepted descriptor write is kept in
                                               the core half of the lookup crossing and is
                                               written when the crossing runs again.
A lookup_clk reset and a DESC_COMMIT           A commit accepted before the reset, or in the
                                               first three core_clk cycles after it asserts,
                                               is kept and written after the reset. A later
                                               commit waits until the engine runs again, and
                                               SPI words for core_clk registers are dropped
                                               meanwhile.
A lookup_clk reset and lookup requests         A request accepted before the engine is seen
                                               down, including in the first three core_clk
                                               cycles after the reset asserts, is answered with
                                               LOOKUP_RESET. Later requests wait.
A core_clk reset and a FENCE request           A busy fence and a request still held for SRAM
                                               words both end at the reset. Bit 0 clears and
                                               IRQ bit 0 is set once. Every frame in flight is
                                               lost in that reset, so no frame is left
                                               unfenced, and the held words are still written.
A core_clk reset and a counter read            An access not yet acknowledged is served again
                                               after the reset. EVENT, TUNNEL, LOOKUP_STALE
                                               and SRAM_DONE keep their values, and updates in
                                               flight or in the egress input buffers are lost. SRAM_READS and SRAM_WAIT_MAX
                                               restart from zero, and LOOKUP_STATUS bits 5:0
                                               read 0 from the assertion until the third
                                               count handed over after the release, which
                                               the engine counted after the reset. See the
                                               note below.
A reg_clk reset and an access already raised   It completes whole in core_clk. The data of a
towards core_clk                               read are lost with the transaction.
A reg_clk reset and the SPI transaction in     The transaction is abandoned. Bits that the host
progress                                       clocks after the reset are ignored until CS# has
                                               been high for at least 40 ns, so the host must
                                               raise CS# and repeat the transaction. A
                                               transaction whose CS# was high at the end of the
                                               reset is served from the first reg_clk cycle.
A reg_clk reset and an MDIO frame              The frame stops where it is, MDIO is released
                                               and no completion is signalled. (a)
A reg_clk reset and SRAM_DONE                  SRAM_DONE restarts at zero and counts only words
                                               completed after the reset ends.
A core_clk or lookup_clk reset and RESET_SEEN  The bit of that domain is set by every reset,
                                               however short, at the latest on the fifth
                                               reg_clk edge after the domain's internal reset
                                               is released. A write of 1 does not clear it
                                               while that reset is still asserted.
A RESET_SEEN write of 1 and a reset of that    The reset wins. The bit stays set if the
domain                                         internal reset is asserted at the reg_clk edge
                                               that applies the write, or was released at most
                                               five reg_clk edges before it, that edge counted.
RESET# and an access raised towards core_clk   Abandoned in both domains and never served,
                                               because RESET# also clears the staged data it
                                               would write. An accepted SRAM word, RW_COMMIT
                                               or IMP_COMMIT is written, and an accepted
                                               DESC_COMMIT can be lost, as at a core_clk reset.
A reg_clk reset and RESET_SEEN                 Both bits read 1 afterwards. After the board
                                               reset every domain has been reset, and after a
                                               reg_clk reset alone the host block cannot tell
                                               whether the others were reset too.
=============================================  ================================================

The counters that keep their values through a core_clk reset are the ones the
host accounts with: the per-port events, the per-tunnel packets and bytes, the
stale responses and the completed SRAM words. SRAM_READS and SRAM_WAIT_MAX are
performance figures of the SRAM controller and restart with it, which we keep
because they describe the controller since it last started. The host must
treat them as follows:

* The count wraps after about 60 s at the hashed variant's 71 M reads/s, so
  the host reads SRAM_READS more often than that and takes differences
  modulo 2^32. A difference over an interval that contains a core_clk reset
  is too small. RESET_SEEN bit 0 marks such an interval.
* SRAM_WAIT_MAX holds the longest wait since the last core_clk reset, so a
  wait before that reset is no longer seen.

The host reads SRAM_READS and then RESET_SEEN. If bit 0 is set, it drops the
difference, writes 1 to bit 0 and reads SRAM_READS again as the base of the
next difference. A bit is cleared only before the read that becomes the base,
so every reset after that read is still flagged at the next sample. The same
order serves SRAM_WAIT_MAX. Bit 1 is read in the same way by a host that needs
to know that the lookup engine restarted and freed every context.

The reset flags live in reg_clk, which neither reset clears. Each domain's
internal reset drives a reset synchronizer in reg_clk, so a reset shorter than
a reg_clk period still holds that synchronizer's output until the third
reg_clk edge after it ends. The output is then sampled by sync_bits before it
sets the bit. A domain's own reset synchronizer keeps its internal reset for
at least two cycles of its clock after the board-side reset ends, 16 ns for
core_clk and 21.3 ns for lookup_clk, which is far above the minimum pulse of
the asynchronous set.
