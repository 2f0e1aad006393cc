# Eighth place and route: release 1.1 on the release 1.0 floorplan

## The host block placed again on the lock (R16)

The host block gained the board reset and VERSION[15:8] = 2. `make
replace-unit UNIT=u_host` at 9ef7400 (the ingress block still that of
release 1.0) placed it alone on the lock of 1019282, in 1,117 s:

```
lock shell: 60650 of 60650 bound
locked cells moved: 0
held cells moved back into their region: 0
cells left unplaced and bound here: 0
flops moved from DI to M, away from their LUT: 19
core_clk 134.92 MHz, lookup_clk 134.48, reg_clk 150.81,
receive clocks 201.41 to 236.80, hold 0 violations
```

The worst core_clk path is inside the host block, from the registered
decoded address to the clock enable of the staged descriptor (5 LUTs, 83 %
routing, +0.59 ns). Only `constraints/shell_lock/u_host.lock` changed. The
placement is `placement_replace_host_r11.png`.

Out of context the new host block meets the one-third margin on seeds 1 to 4
(`make ooc OOC_UNITS=host_block` at 9ef7400): core_clk 178.54, 170.50,
167.95 and 195.12 MHz against 166, reg_clk 166.86 to 177.18 MHz against
66.7.
