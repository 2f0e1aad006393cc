Test case format
================

Every case is a folder ``tests/cases/<name>/`` written by the model's
generator. Each file begins with a comment line saying that it is generated and
by which command. Lines starting with ``#`` are comments, blank lines are
ignored, numbers are hexadecimal unless stated, and hex byte strings have no
separators. A reader that meets a line it cannot parse fails the case.

params.txt
----------

=============================  ==============================================================
Line                           Meaning
=============================  ==============================================================
``variant direct|hashed|both`` variants the case applies to
``ppm <port> <decimal>``       rx clock offset of a PHY model, default 0
``drift <port> <decimal>``     ppm change per millisecond, default 0
``timeout_us <decimal>``       simulated time limit after the last stimulus
``seed <decimal>``             seed for the testbench's own random choices
``core_reset_at_ns <decimal>`` and ``lookup_reset_at_ns``, ``reg_reset_at_ns``: pulse that
                               domain's reset alone (testbench forces the synchronizer input)
``clock_stop <port> <start_ns> <length_ns>``  stop that PHY's receive clock
=============================  ==============================================================

sram.txt
--------

``<address> <36-bit word>`` per line, loaded into the SRAM model before reset
ends (backdoor). Words not listed are zero, which reads as an empty slot.

host.txt
--------

Host operations, run in order by the SPI master through the real host port.

==============================  =========================================================
Line                            Meaning
==============================  =========================================================
``PHASE setup|live|final``      setup runs before traffic, live during it, final after
                                every port has been idle for 20 us
``W <addr> <data>``             register write
``R <addr> <expect> <mask>``    register read, fails if ``(read ^ expect) & mask`` is not 0
``WAIT_NS <decimal>``           idle time
``FENCE``                       write REG_FENCE and poll it until bit 0 clears
``SRAM_BURST <addr> <count>``   the next ``count`` lines are 36-bit words written from
                                ``addr`` upwards in one SPI burst
==============================  =========================================================

rx_<p>.txt
----------

One frame per line: ``<gap> <bytes>``. ``gap`` is the decimal number of idle
byte times before the preamble (at least 12). ``bytes`` runs from the
destination address to the FCS inclusive, so a bad FCS is written as such. An
optional third field ``er=<decimal>`` asserts RX_ER at that byte. The PHY model
adds preamble and start delimiter.

tx_<p>.txt
----------

Expected frames on egress port p, FCS included, one per line:
``<ingress port> <bytes>``. A line starting with ``?`` is a frame that may be
missing (for example one cut by a reset). Alternatives that are both correct
are separated by ``|``. Frames from one ingress port must arrive in the listed
order. Frames from different ingress ports may interleave. Any frame that
matches no expected head is an error, and so is any expected frame still
waiting when the case ends.
