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
held cells moved back into their region: 1
flops moved from DI to M, away from their LUT: 1
```

| Clock (target MHz) | first run, 66d830b | kept, 5858d57 |
|---|---|---|
| core_clk (125) | 127.15 +0.14 | 130.72 +0.35 |
| lookup_clk (93.75) | 139.47 | 133.51 |
| reg_clk (50) | 167.34 | 153.05 |
| rgmii_rxc, eight ports (125) | 196.50 to 242.19 | 185.74 to 246.91 |
| hold violations | 0 | 0 |
| run time | 552 s | 451 s |

The worst core_clk path of the kept run is the ingress commit word into the
imposition memory of port 4 (0.35 ns, two LUT levels), which is outside the
units placed again and was also the worst path of direct seed 1 at 56840cc.
The lookup engine is placed freely in these runs and again in every variant
run. Only the nine lock files of the units placed again changed. The MAC lock
has 1,457 cells against 1,471 (889 names in both, 19 on their old site) and the
host lock 3,350 against 3,368 (2,463 in both, 25 on their old site).

The egress block follows once its disabled-port change has landed.

![placement](placement_replace_mac_host.png)
