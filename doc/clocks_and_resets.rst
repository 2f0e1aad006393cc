Clock and reset plan
====================

The engine runs on eleven clocks: eight receive clocks from the PHYs and
three outputs of one PLL, for the datapath, the lookup engine and the register
domain. Each of them is on a global buffer (DCCA), and none is made in
fabric. Every pair of clocks is asynchronous, so every path between two of
them goes through a synchronizer or reads a register that a handshake holds
stable. Each domain has its own reset synchronizer with asynchronous assertion
and synchronous release.

Clocks
------

==================  =============================  ==================  ==========================  ==========================================
Clock               Source                         Frequency           Buffer                      Units
==================  =============================  ==================  ==========================  ==========================================
clk_ref             pin A4, upper-left PLL input   25 MHz              PLL reference only          EHXPLLL ``u_clocks.u_pll``
rgmii_rxc[0..3]     PHY RXC, PCLKT pins H2 G2 F2   125 MHz +/-100 ppm  PCLKT pin to DCCA, primary  IDDRX1F inputs, MAC receive, receive
                    G3 (left)                                          clock                       FIFO write side, clock monitor counter,
                                                                                                   receive reset synchronizer
rgmii_rxc[4..7]     PHY RXC, PCLKT pins J20 J19    125 MHz +/-100 ppm  as above                    as above
                    L19 L20 (right)
core_clk            PLL CLKOP, VCO 750 MHz / 6     125 MHz             DCCA, primary clock, PLL    MAC transmit and ODDRX1F outputs,
                                                                       feedback                    receive FIFO read side, clock monitor,
                                                                                                   ingress, egress, lookup core half,
                                                                                                   SRAM controller and its I/O registers,
                                                                                                   statistics, host core_clk registers
lookup_clk          PLL CLKOS, VCO / 8             93.75 MHz           DCCA, primary clock         lookup engine, lookup side of its four
                                                                                                   crossing FIFOs
reg_clk             PLL CLKOS2, VCO / 15           50 MHz              DCCA, primary clock         SPI slave, reg_clk registers, MDIO
                                                                                                   masters
==================  =============================  ==================  ==========================  ==========================================

The routed design uses 11 of the 56 DCCAs and one EHXPLLL. The DCCAs of
core_clk, lookup_clk and reg_clk are inserted by nextpnr, and each receive
clock has its own in ``mac_port``. nextpnr routes the clocks it inserts first,
so core_clk and lookup_clk take globals 0 to 2 with reg_clk, which matters
because nextpnr-ecp5 0.11.1 reaches block RAM clock pins only from globals 0
to 7 (design review R79). MDC (reg_clk / 22)
and SPI sampling are clock enables in reg_clk, and no clock is divided or
gated in logic. The SRAM clock pin is driven by an ODDRX1F in core_clk, so it
is data to the FPGA and not a clock of its own.

``flow/crossings.py`` fails a routed design in which any clock pin is driven
from fabric logic. This rule also protects the hold result, because
nextpnr-ecp5 times a clock made in fabric with the wrong sign (run record
"Hold analysis probe").

Crossings
---------

Bounds are routed delays from the launching clock pin to the capture
register, including clock-to-output, logic, routing and the capture setup
time. A synchronizer input must be driven straight from a register of the
sending clock, with no logic between, and must be shorter than the smaller of
the two periods, so the bits of a gray pointer reach their synchronizers
within one cycle of each other. Held data must be shorter than two periods of
the receiving clock. They leave on the same edge as the request or pointer
that announces them, and the receiving side uses them no earlier than two of
its cycles after its synchronizer first sees that request.

=============================  ======================  =============================  ==========================================  =======
Crossing                       From, to                Kind                           Synchronizer or holding register            Bound
=============================  ======================  =============================  ==========================================  =======
receive FIFO, per port         rx_clk[p] to core_clk   gray write pointer, up flag    ``rx_fifo.sync_wr_ptr``, ``sync_wr_up``     8 ns
                                                       FIFO words (distributed RAM)   ``rx_fifo.memory``                          16 ns
                               core_clk to rx_clk[p]   gray read pointer, up flag     ``rx_fifo.sync_rd_ptr``, ``sync_rd_up``     8 ns
clock monitor, per port        rx_clk[p] to core_clk   12-bit gray counter            ``monitor.sync_gray``                       8 ns
skipped frames, per port       rx_clk[p] to core_clk   4-bit gray counter             ``sync_skipped``                            8 ns
receive reset state, per port  rx_clk[p] to core_clk   level                          ``sync_rx_reset``                           8 ns
receive reset, per port        core_clk to rx_clk[p]   asynchronous reset             ``rx_reset`` (reset_sync, 3 flops)          8 ns
lookup request FIFO            core_clk to lookup_clk  cdc_fifo                       ``request_fifo`` synchronizers and words    8, 21.3
lookup response FIFO           core_clk to lookup_clk  cdc_fifo                       ``response_fifo``                           8, 21.3
SRAM read FIFO                 lookup_clk to core_clk  cdc_fifo                       ``read_fifo``                               8, 16
decision FIFO                  lookup_clk to core_clk  cdc_fifo                       ``decision_fifo``                           8, 16
reset epochs                   both ways               4-bit gray counts              ``sync_core_epoch``, ``sync_lookup_epoch``  8 ns
stale count                    lookup_clk to core_clk  2-bit gray counter             ``sync_stale``                              8 ns
context count                  lookup_clk to core_clk  toggle handshake               ``sync_status_req``, ``sync_status_ack``    8 ns
                                                       held count                     ``status_held``                             16 ns
context count reset            lookup_clk to core_clk  asynchronous reset             ``u_status_reset`` (reset_sync, 3 flops)    8 ns
register access                reg_clk to core_clk     request level                  ``req_sync``                                8 ns
                                                       held access                    ``xfer_write``, ``xfer_addr``,              16 ns
                                                                                      ``xfer_wdata``, ``xfer_commit``
                               core_clk to reg_clk     acknowledge level              ``ack_sync``                                8 ns
                                                       held read data                 ``core_rdata``                              40 ns
host events                    core_clk to reg_clk     fence and clock-loss toggles,  ``fence_sync``, ``clock_sync``,             8 ns
                                                       4-bit gray SRAM done count     ``done_meta``
reset flags                    core_clk to reg_clk     asynchronous reset             ``u_core_reset_seen`` (reset_sync,          8 ns
                                                                                      3 flops), then ``sync_resets_seen``
                               lookup_clk to reg_clk   asynchronous reset             ``u_lookup_reset_seen``, then               8 ns
                                                                                      ``sync_resets_seen``
=============================  ======================  =============================  ==========================================  =======

The pins are asynchronous to every clock as well. SCK and MOSI enter reg_clk
through ``u_spi.u_sync``, CS# through ``u_spi.u_cs_sync``, the two MDIO inputs
through ``u_mdio.u_sync``, and RESET# and the PLL lock reach the reset
synchronizers only at their asynchronous inputs. RGMII receive data are
captured by IDDRX1F cells on the receive clock of their own port. The
interface document gives the budgets of these pins.

Every gray code that passes ``sync_bits`` has a ``gray_check`` beside it in
its own clock: the FIFO pointers, the clock monitor count, the skipped-frame
count, both epochs and the stale count. The check raises ``$error`` when the
code changes in more than one bit at one edge, which fails the simulation. A
FIFO pointer is checked only while its side is up, because a reset or a
restart zeroes it as that side drops and the other side restarts before it
reads the pointer again. The checks sit inside ``ifndef SYNTHESIS``, so they
run in every top-level and unit case in Verilator but not in the four-state
run or the netlist smoke test, which simulate the synthesis view. The host's
SRAM done count is a gray code too and passes a synchronizer of its own
(``done_meta``); it has the same check in ``host_block``, which runs in every
top-level case and in the host unit testbench.

The other buses through ``sync_bits`` are independent levels: the reset-seen
flags (``sync_resets_seen``) and the SPI and MDIO pins (``u_sync``). The
crossing list of ``flow/crossings.py`` names each ``sync_bits`` input
``synchronizer (sync_bits gray code)``, ``synchronizer (sync_bits level
bits)`` or, for a single bit, ``synchronizer (sync_bits)``. It also lists the
inputs that come from a pin (launch clock ``pin``) or from the synchronizer's
own clock, which is how the reset-seen flags appear, because their reset
synchronizers fall asynchronously.

Resets
------

The board reset pin (RESET#, active low) and the PLL lock are combined into
one asynchronous reset for every domain. Each domain releases it through its
own ``reset_sync``, three flops long. For a receive clock the clock monitor's
``clock_good`` is added, so a port whose clock stops or drifts is held in
reset until its clock has been qualified again. The testbench drives each
domain's asynchronous reset alone.

==============  ============================  ==================  ==============================  =============================
Reset           Source                        Synchronizer        Assertion                       Release
==============  ============================  ==================  ==============================  =============================
core_rst_n      RESET# and PLL lock           ``u_core_reset``    asynchronous, at once           third core_clk edge after the
                                                                                                  source rises
lookup_rst_n    RESET# and PLL lock           ``u_lookup_reset``  asynchronous, at once           third lookup_clk edge
reg_rst_n       RESET# and PLL lock           ``u_reg_reset``     asynchronous, at once           third reg_clk edge
rx_rst_n[p]     RESET#, PLL lock and          ``rx_reset``        asynchronous, at once, also     third rx_clk[p] edge after the
                ``clock_good[p]`` (core_clk)                      when the clock stops            clock is qualified (131 us)
board reset     RESET# and PLL lock           two ``reset_sync``  asynchronous, at once           third core_clk or reg_clk edge
(host block)    (``port_arst_n``)             in the host block
context count   core_rst_n and lookup_rst_n   ``u_status_reset``  asynchronous, at once           third core_clk edge
(lookup core                                  in the lookup
half)                                         engine
==============  ============================  ==================  ==============================  =============================

The core_clk synchronizer keeps its first two flops once and repeats the third
for each consumer: one copy per MAC, per ingress port slice and per egress port
slice, and one each for the shared ingress logic, the shared egress logic, the
lookup engine's core half, the SRAM controller and the host block's core side
(29 copies). Every copy loads from the same second stage and releases on the
same edge, so the domain still leaves reset in one cycle, while each copy is
placed beside the flops it resets. With one flop driving every core_clk reset
pin, that net was the worst core_clk path of a regioned run (-0.28 ns into the
ingress port slices, record "Fourth place and route").

Global set/reset (GSR) is not used. Registers without a reset take their value
from the configuration, which is zero unless the RTL gives another.

A reset of one domain alone has these effects.

==============  =====================================================================================
Reset alone     Effect
==============  =====================================================================================
rx_rst_n[p]     The port's partial frame is dropped, and counts RX_ABORT or nothing as the
                specification gives under PHY reset. Its receive FIFO restarts on both sides
                through the restart handshake. Other ports carry on.
core_rst_n      Ingress buffers, egress queues and decision queues are cleared without counting.
                Accepted SRAM writes and an accepted imposition commit finish first. Every crossing
                restarts, the lookup engine frees every context, every receive side is held in reset
                until its clock is qualified again, and transmit resumes 12 cycles after release.
                A register access whose acknowledge was not yet raised is served again afterwards.
lookup_rst_n    Every context is freed. Frames waiting for a decision are dropped as LOOKUP_RESET and
                counted. Descriptors are kept. LOOKUP_STATUS bits 5:0 read 0 from the assertion until
                the third count handed over after the release.
reg_rst_n       The SPI transaction in progress is abandoned, SCRATCH, IRQ_STATUS, IRQ_ENABLE and
                SRAM_DONE are cleared, and RESET_SEEN is set to 3. PHY_CONTROL keeps its value. A
                register access already raised towards core_clk completes whole or not at all.
==============  =====================================================================================

RESET# resets every domain and, through the board reset of the host block,
also clears the port configuration, sets PHY_CONTROL to 3, clears the SRAM address and data phase, the
staged descriptor, rewrite and imposition entries, the context peak and the pending read effects, and the register crossing's
request, acknowledge and synchronizers (``u_board_core_reset`` in core_clk and
``u_board_reg_reset`` in reg_clk). The top level feeds them from
``port_arst_n``, the RESET# and lock net of the MACs, which the testbench's
forced domain resets leave alone. The specification gives the reason, and the interface document the
driver sequence after RESET#.

Several registers are deliberately left without a domain reset, so that a
reset of one side cannot corrupt what the other side reads:

* the host handshake (``xfer_req``, ``xfer_write``, ``xfer_addr``,
  ``xfer_wdata``, ``xfer_commit``, ``xfer_ack``, their synchronizers, the event toggles and the
  SRAM done count), of which the board reset clears the request, the
  acknowledge and their synchronizers,
* the lookup epochs, the stale count and the context count handshake (request,
  held count, acknowledge and their synchronizers),
* the clock monitor's receive counter,
* the port configuration, the SRAM address and data phase and the staged
  descriptor, rewrite and imposition entries, which only the board reset
  clears,
* the table memories and the counters, which no reset clears.

While either side of a crossing is in reset, its port presents not-ready
until both sides have restarted. Three resets cross a clock boundary, and each
is bounded like a synchronizer input: a receive port's reset (``clock_good`` in
core_clk to ``rx_reset`` in rx_clk), the context count's reset
(``lookup_rst_n`` to ``u_status_reset`` in core_clk) and the reset flags (into
reg_clk).

Crossing FIFO restart under metastability
------------------------------------------

``cdc_fifo`` holds its write pointer through a reset and zeroes it at cycle 8
of the 16-cycle low wait. A reset of the write side therefore drops
``wr_up`` while the pointer is steady, and the pointer is zero for 8 write
cycles before ``wr_up`` rises again. The low wait counts write clock edges,
so a receive clock that stops during its reset leaves the pointer as it was
until the clock returns, and the reader has been down since ``wr_up`` fell.

Release 1.1 cleared ``wr_up`` and the gray pointer in the same step, and the
reader samples the two through separate synchronizers. If the first stages
resolve a cycle apart, the reader sees ``wr_up_at_rd`` still high beside a
pointer that is partly old and partly zero, and pops one word that was not
written since the restart (design review R73). In the MAC that word is a
stale beat for the parser. If it carries an end flag with status OK, it
closes the frame that the reset cut, and the frame is forwarded damaged with
a good FCS.

``sync_bits`` carries a simulation model of this, inside ``ifndef SYNTHESIS``.
It is built only with the define ``SYNC_METASTABLE`` and is off unless
``+metastable=<percent>`` is given. A bit that changed within the last
``+metastable_window`` percent of the sampling period (10 by default) keeps
its old value for one more edge with the given chance. The crossing unit
testbench always builds it. The top-level testbench builds it only for a
case with a ``metastable`` line, in a build folder of its own, because the
change tracking made a top-level case (``phy_reset``) take 38 % more CPU time
even with the model off. The synthesized netlists of ``mac_port``,
``lookup_top`` and ``host_block`` are the same cell for cell. The model runs
in Verilator and Icarus.

The model takes every change at its exact time. A receive reset from the
clock monitor asserts at a core_clk edge, so it is a whole period old at the
next edge and the model never holds it back at the read side. Only a reset
that asserts between core_clk edges, such as the testbench's forced receive
reset, can show the fault there.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/cdc`` runs ``cdc_fifo`` alone with 10000 asynchronous resets of
either side or both per case, released through ``reset_sync``. Resets are
held from 1 ps to 40 read cycles, and the read and write rates change at
every reset. In ``clock_stop`` half of the write side resets also stop the
write clock for 10 ns to 5 us, a third of them from up to 2 us before the
reset asserts, as the clock monitor sees a stop, a third while it is
asserted and a third up to 0.5 us after its release. In ``drift`` the write
period sweeps +/-2 % around 8 ns along a triangle of 200 us, so the phase
between the clocks stands still and runs in both directions. Every popped
word must be the next word written in the write epoch that started after the
read run began. Both sides must restart within 320 write and 16 read cycles
of release, counted from the clock's return after a stop, and words must flow
after the last reset. With the model on, a case in which it held no bit back
fails. ``tb/unit/cdc/bad_inputs.py`` shows each of these checks failing on a
broken copy of ``cdc_fifo`` or a doctored setting (11 of 11 caught).

We got these results from ``tb/unit/cdc/run.sh [--metastable] <seed>`` and
``tb/unit/cdc/run.sh [--metastable] --rtl-from f98bf40 <seed>`` (release
1.1's ``cdc_fifo``, taken from git into the build folder) at commit
01dadc4, with the model at 50 % and 10 %, for seeds 1, 2 and 3:

==============  ==========  =========  ===========  ===========  ================
Case            Write, ns   Read, ns   Model off    Model on     Release 1.1,
                                                                 model on
==============  ==========  =========  ===========  ===========  ================
fast_to_slow    8           10.667     0, 0, 0      0, 0, 0      7, 10, 16
slow_to_fast    10.667      8          0, 0, 0      0, 0, 0      28, 23, 35
same_rate       8           8.004      0, 0, 0      0, 0, 0      13, 21, 23
clock_stop      7.999       8          0, 0, 0      0, 0, 0      30, 25, 23
drift           8 +/-2 %    8          0, 0, 0      0, 0, 0      16, 17, 11
==============  ==========  =========  ===========  ===========  ================

The figures are wrong reads in 10000 resets. Release 1.1's copy has none with
the model off. All 298 of its wrong reads came 16.0 to 22.4 ns after a write
side reset and none within 460 ns of a read side reset, with ``wr_up_at_rd``
high and ``wr_gray_at_rd`` a mix of the old pointer and zero. The three
model-on cases that were listed misses for this fault pass and have left
``tests/known_misses.txt``. A run of the five cases takes 5 to 10 s.

Top level
~~~~~~~~~

``rx_port_resets_direct`` and ``rx_port_resets_hashed`` build the model at
50 % within 25 % of the period and reset single receive ports in mid-frame
while all eight ports carry traffic: each port once by a clock stop of 20 to
34 us, once by a clock that ramps 10 % slow within 1 us and back, and 16 times
by a forced reset of its rx_clk reset synchronizer at any phase of core_clk.
A monitor per port checks every beat that leaves the receive FIFO against the
beats written since the write side last started, the scoreboard checks every
forwarded frame byte for byte, and every counter is exact, so each cut frame
counts one RX_ABORT and no frame of another port may be lost. The test case
document gives the rules.

==========================================  ======================  ======================
Run                                         Direct                  Hashed
==========================================  ======================  ======================
held pointer, the case's model seed         pass                    pass
held pointer, model seeds 1 to 8            8 of 8 pass             8 of 8 pass
release 1.1, the case's model seed          fail, 13 stale beats,   fail, 7 stale beats,
                                            1 damaged frame         1 damaged frame
                                            forwarded               forwarded
release 1.1, model seeds 1 to 8             8 of 8 fail, 8 to 16    8 of 8 fail, 9 to 14
                                            stale beats (99 in      stale beats (92 in
                                            all), a damaged frame   all), a damaged frame
                                            forwarded in 5          forwarded in 2
==========================================  ======================  ======================

These come from ``tb/top/run_cases.sh tests/cases/rx_port_resets_*`` at
commit 01dadc4, with ``--replace build/release_1_1/cdc_fifo.sv --tag
release_1_1`` for release 1.1 (``git show f98bf40:rtl/common/cdc_fifo.sv``
into that file), and for the other seeds from the same binaries with
``+metastable_seed=1`` to ``8``. Every stale beat was read 16.0 to 17.9 ns
after a forced reset of its port, and none after a clock stop or a drift.
Release 1.1's copy pops one after about one forced reset in ten (191 in
2048), so a run of 128 forced resets that shows none is about as likely as
e^-12. A damaged frame also fails the scoreboard, the RX_OK and RX_ABORT
counts of its port, the TX_OK count of its egress port and its tunnel
counter. A run takes 63 to 68 s of wall time per variant on one core, and
the build with the model 38 s with five jobs against 26 s for the plain one.
With the case pair, the CI cases took 273 s (direct) and 279 s (hashed) with
five jobs at 01dadc4. Every case passed but ``board_reset``, whose VERSION
read still expects 2 while the host block reports 3, as at ce246a1.

We did not run a receive clock that stops high (the PHY model and the unit
testbench hold it low), nor one that wanders about the edge of the monitor's
tolerance so that the port is reset again and again.

Checks
------

Three scripts check the routed design. Each takes run folders written by
``flow/pnr.sh`` and exits non-zero on any failure or on a file it cannot read.

===========================  ========================================================================
Command                      Fails when
===========================  ========================================================================
``flow/timing_summary.py``   a clock misses its target, a clock is missing, a constraint is below its
                             target, a hold violation is reported, or the report and log disagree
``flow/hold_check.py``       the post-route log reports a hold violation, or has no complete
                             post-route timing section
``flow/crossings.py``        a crossing ends neither in a synchronizer nor at a held register, a
                             synchronizer input passes through logic, a routed delay exceeds its
                             bound above, a clock is made in fabric, a ``sync_bits`` wider than one
                             bit is listed neither as a gray code nor as level bits, or the routed
                             delays cannot be reproduced
===========================  ========================================================================

``flow/crossings.py`` loads ``routed.json`` into nextpnr again and writes an
SDF, whose interconnect delays are the run's routed delays and whose cell
delays are those nextpnr times with. It checks that SDF against every routed
step of the report's critical paths and against every crossing path that
nextpnr timed, and adds the write-clock-to-output arc of distributed RAM
(0.717 ns from the Trellis speed 8 database), which the SDF leaves out. All
figures are the slow corner of nextpnr's model. They bound the real delay
only as far as that model bounds silicon, since nextpnr applies no on-chip
variation and models the global clock network as zero delay.
