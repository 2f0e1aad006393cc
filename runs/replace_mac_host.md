# The MAC ports and the host block placed again on the lock

The receive crossing fix (design review R74) changes `cdc_fifo` inside every
`mac_port`, and the PHY control and version fixes (R76, R77) change the host
block. The eight MAC ports share one netlist, so none of them can be bound
from its old lock while another is placed, and `make replace-unit` now takes
several units for one run (`flow/floorplan_units.py`). The floorplan and
region files are unchanged against 1019282. Each run was made on a fresh clone
with an empty build folder:

```
make replace-unit REPLACE=mac_host \
  UNIT="g_port[0].u_mac g_port[1].u_mac ... g_port[7].u_mac u_host"
```

## First run, at 66d830b

It bound 50,042 of 50,042 other shell cells (egress, ingress, SRAM and top
level) and moved none, but core_clk kept only 0.14 ns, on the host block's
write decode:

```
core_clk 127.15 MHz (+0.14 ns)
u_host.decoded_addr (FF) -> u_host.sram_wr_data CE, 6 LUT levels, 81 % routing
```

The staging register enables and the access kind compared the registered
16-bit address with each target after the address register. The run before
this change (`make full` at 56840cc) had the same path at four or five levels
and 0.26 to 0.47 ns. 5858d57 decodes the write targets one-hot beside the
address register, with a simulation check that the two agree on every applied
access. `make ooc OOC_UNITS=host_block` then gave 196.04 to 202.80 MHz core_clk
on seeds 1 to 4 against 181.46 to 186.53 MHz before. That lock was not kept.

## Second run, at 5858d57

```
shell: 50042 of 50042 bound
locked cells moved: 0
core_clk 130.72 MHz (+0.35 ns), worst path in the ingress block
```

That lock was replaced as well, because the clock skew check (`flow/clock_skew.py`,
run record "Clock skew on the routed runs") showed that core_clk and
lookup_clk had no route in this run, nor in any full run before it. nextpnr
routes the clocks it promotes in the order it created them, smallest fanout
first, and reaches a block RAM clock pin only from globals 0 to 7. With eight
receive clocks and reg_clk ahead, core_clk and lookup_clk got globals 9 and
10 and were passed over without a message. A probe with nine flip-flop clocks
and one block RAM clock showed the same, and with eight or fewer others the
block RAM clock was routed. 33c947b gives each receive clock a DCCA in
`mac_port`. nextpnr routes netlist buffers after its own, so reg_clk,
lookup_clk and core_clk now take globals 0, 1 and 2.

## Third run, at 33c947b (kept)

```
routing clock net $glbnet$reg_clk using global 0
routing clock net $glbnet$lookup_clk using global 1
routing clock net $glbnet$core_clk using global 2
routing clock net g_port[7].u_mac.rx_clk using global 3
...
routing clock net g_port[0].u_mac.rx_clk using global 10
shell: 50034 of 50034 bound
locked cells moved: 0
held cells moved back into their region: 0
flops moved from DI to M, away from their LUT: 1
```

| Clock (target MHz) | first run, 66d830b | second run, 5858d57 | kept, 33c947b |
|---|---|---|---|
| core_clk (125) | 127.15 +0.14 | 130.72 +0.35 | 132.07 +0.43 |
| lookup_clk (93.75) | 139.47 | 133.51 | 139.22 |
| reg_clk (50) | 167.34 | 153.05 | 150.69 |
| rgmii_rxc, eight ports (125) | 196.50 to 242.19 | 185.74 to 246.91 | 188.15 to 241.08 |
| hold violations (nextpnr) | 0 | 0 | 0 |
| core_clk and lookup_clk routed | no | no | yes |
| run time | 552 s | 451 s | 502 s |

The worst core_clk path of the kept run is the ingress commit word into the
imposition memory of port 4 (0.43 ns, two LUT levels), outside the units
placed again. `flow/clock_skew.py --interfaces` on this run finds every clock
pin routed and every margin by pair positive, and the bound for any pairing
missed on core_clk (-0.121 ns), lookup_clk (-0.025 ns) and seven receive
clocks (-0.001 ns) with the assumed 0.30 ns of global-wire skew.

The lookup engine is placed freely in these runs and again in every variant
run. Only the nine lock files of the units placed again changed. The MAC lock
has 1,457 cells against 1,471, with the receive clock buffer of port 0 at
X3/Y46/LDCC0, where nextpnr had placed the promoted one. The host lock has
3,350 cells against 3,368. The top-level lock keeps the sites of the eight
promoted receive clock buffers, which no longer exist; they bind nothing.



![placement](placement_replace_mac_host.png)

## The egress block, at 578634c

The disabled-port change (R75) changes the egress block, which was placed
again alone on the lock of 77b2576 with `make replace-unit UNIT=u_egress` on a
fresh clone. Its RTL is that of 1efd4fd, unchanged since.

```
shell: 46405 of 46405 bound
free unit u_egress: 88 block RAMs on the sites of its old lock
locked cells moved: 0
held cells moved back into their region: 3
cells left unplaced and bound here: 1   (u_egress.bus_desc_r bit, beside its driver)
flops moved from DI to M, away from their LUT: 13
routing clock net $glbnet$reg_clk using global 0, lookup_clk 1, core_clk 2
```

| Clock (target MHz) | MAC and host run, 33c947b | egress run, 578634c |
|---|---|---|
| core_clk (125) | 132.07 +0.43 | 130.89 +0.36 |
| lookup_clk (93.75) | 139.22 | 123.33 |
| reg_clk (50) | 150.69 | 150.01 |
| rgmii_rxc, eight ports (125) | 188.15 to 241.08 | 195.24 to 237.02 |
| hold violations (nextpnr) | 0 | 0 |
| run time | 502 s | 571 s |

The worst core_clk path is again the ingress commit word into port 4's
imposition memory (0.36 ns). Only `constraints/shell_lock/u_egress.lock`
changed. It has 19,243 cells against 18,627, of which 9,794 names are in
both and 371 kept their site.

![placement](placement_replace_egress_tx.png)
