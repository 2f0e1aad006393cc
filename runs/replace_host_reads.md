# The host block placed again for the read-effect commit

The SPI slave fetched every read word two words ahead, so a read of n words
made n + 2 register reads, and the host block applied the read effects (the
TUNNEL +0 byte latch and the LOOKUP_STATUS peak restart) on every fetch. The
fix (design review R87) fetches each word at the first bit of the word before
it, so a read of n words fetches n + 1, and makes a fetch record its effect
only. The next request of the transaction carries a commit flag
(`xfer_commit`) once the host has started the word, and the host block applies
the recorded effect in the first core_clk cycle that request is seen. The
board reset now clears the context peak (R88). Both change the host block
alone, so it was placed again on the lock of 4a640b8 with the floorplan and
region files unchanged against 4a640b8.

```
make replace-unit UNIT=u_host        # at a5e1ac6, new worktree, empty build folder
shell: 62298 of 62298 bound
free unit u_host: placed in its regions, not locked
locked cells moved: 0
held cells moved back into their region: 0
cells left unplaced and bound here: 0
routing clock net $glbnet$reg_clk using global 0, lookup_clk 1, core_clk 2
```

The worst core_clk path is the ingress commit word into port 4's imposition
memory, as in the runs before (+0.23 ns). Only
`constraints/shell_lock/u_host.lock` changed (3,421 cells against 3,351).

| Clock (target MHz) | MAC and host run, 33c947b | host run, a5e1ac6 |
|---|---|---|
| core_clk (125) | 132.07 +0.43 | 128.77 +0.23 |
| lookup_clk (93.75) | 139.22 | 135.26 |
| reg_clk (50) | 150.69 | 170.82 |
| rgmii_rxc, eight ports (125) | 188.15 to 241.08 | 193.99 to 246.55 |
| hold violations (nextpnr) | 0 | 0 |

The crossing check failed on this run until `xfer_commit` was added to the
held registers of the host request in `flow/crossings.py` (34c18be):

```
FAIL UNSYNCHRONIZED: u_host.xfer_commit (reg_clk) -> u_host.commit_seen (core_clk), 1.55 ns,
capture is no synchronizer and launch is no held register
```

With it the run passes, and `reg_clk -> core_clk held data (host request)`
has 2,516 pairs at 5.14 ns at most against 16 ns. `make lookup-same` at
dba428b reports both lookup netlists the same as 56840cc.

Out of context, `make ooc OOC_UNITS=host_block` at a5e1ac6 on seeds 1 to 4:

| Seed | core_clk (MHz, target 166) | reg_clk (MHz, target 66.7) |
|---|---|---|
| 1 | 205.85 | 159.16 |
| 2 | 196.27 | 160.88 |
| 3 | 215.56 | 172.03 |
| 4 | 206.31 | 161.11 |

Release 1.2's host block (5858d57) gave 196.04 to 202.80 and 164.28 to 175.69
MHz. The replacement was run once, so no other seed of it was tried.

![placement](placement_replace_host_reads.png)
