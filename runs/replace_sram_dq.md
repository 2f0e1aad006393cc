# The SRAM controller placed again for the DQ pin cells

The DQ output enable came from one fabric flop, `dq_drive`, through a fan-out
route and an inverter LUT beside each of the 36 buffers. The shell lock fixes
cells, not routes, so every new layout laid that route anew, and t_oe, the
delay from the end of the write data cycle to DQ released at the pad, moved
with changes anywhere in the design. At e5e89c9 it reached 7.98 ns (hashed
seed 3) against the 7.5 ns after which the SRAM may drive DQ for a read in
the next cycle (interface document, Data bus turnaround; design review R86
and R96).

Each DQ bit now has a pin cell, `sram_dq_cell`, whose output, enable and input
registers all sit in the pin's I/O logic. The enable is an OFS1P3BX whose
output reaches only the T input of its BB, which nextpnr packs as the
tristate register (TSREG). The change is inside the SRAM controller, so that
unit alone was placed again on the lock of e5e89c9, with the floorplan and
region files unchanged.

```
make replace-unit UNIT=u_sram        # at 9c4cba0, main checkout, empty build folder
Info: lock shell: 64923 of 64923 bound
Info: lock free unit u_sram: placed in its regions, not locked
locked cells moved: 0
held cells moved back into their region: 0
cells left unplaced and bound here: 0
Info: lock of u_sram: 761 cells
Info: lock of top: 116 lines of cells no longer in the design dropped (first: $gbuf$rgmii_rxc[0]$TRELLIS_IO_IN)
```

The DQ buffers moved from the top level into the controller, so the top
level's lock named 108 cells that are gone (36 buffers, their I/O logic and
the inverter LUTs). `flow/lock_write.py` now writes a locked unit's lock again
without such lines, every other line as it was, and `make replace-unit`
copies it. The same pass dropped the eight sites of the receive clock global
buffers that the per-port DCCAs replaced earlier.

| Clock (target MHz) | e5e89c9, hashed seed 1 | SRAM run, 9c4cba0 |
|---|---|---|
| core_clk (125) | 129.57 | 133.30 +0.50 |
| lookup_clk (93.75) | 141.00 | 136.95 |
| reg_clk (50) | 158.15 | 169.26 |
| rgmii_rxc, eight ports (125) | 188.54 to 245.34 | 194.89 to 241.20 |
| hold violations (nextpnr) | 0 | 0 |

`flow/turnaround.py` on this run and on hashed seed 3 of e5e89c9:

```
build/replace_u_sram: DQ enable from SIOLOGIC IDDRX1_ODDRX1; register 0.76 ns, route 0.05 to 0.05 ns, buffer 2.54 ns; t_oe 3.35 ns (sram_dq[0]) against below 7.50 ns: met
full30_build/pnr_hashed_s3: DQ enable from TRELLIS_FF; register and route 2.74 to 5.44 ns, buffer 2.54 ns; t_oe 7.98 ns (sram_dq[35]) against below 7.50 ns: MISSED
```

On this run the clock skew check first failed with "SRAM capture: c_out -
c_in not available", because it found the DQ I/O logic by the old buffer
names. It now matches the pin cells too and gives c_out - c_in 0 over 36
registers; the any-pairing hold bound of the receive clocks is -0.001 ns, as
listed before. The crossing check passes (5,671 register pairs).

Out of context, `flow/ooc/run.sh sram_ctrl hashed <seed>` at 9c4cba0:

| Seed | core_clk (MHz, target 166) |
|---|---|
| 1 | 211.91 |
| 2 | 239.46 |
| 3 | 234.52 |
| 4 | 239.41 |

The replacement was run once, so no other seed of it was tried. Thirteen
more data-stage flops than before (39 against 26) sit beside the DQ pins east
of the SRAM region; only LUTs are held in regions.

![placement](placement_replace_sram_dq.png)
