# Ingress block out of context with the entropy-label skip

`make ooc OOC_UNITS=ingress_block SEEDS="1 2 3 4" OOC_JOBS=4` was run on every
step of the entropy-label skip, from working copies between 1d431f6 and
7000bc4, with the flow of 61b9fee (core_clk at 166 MHz, static placer). The
steps and their worst paths are in the ingress notes (Entropy-label timing
record). Routed figures in MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 eq | FF |
|---|---|---|---|---|---|---|
| 61b9fee (release 1.0 ingress RTL) | 166.47 | 172.56 | 170.79 | **164.88** | 14432 | 13384 |
| 1d431f6 (first cut) | **160.13** | **161.37** | **153.16** | **154.49** | 16004 | 13823 |
| 7000bc4 | 172.56 | 176.12 | 179.99 | 167.87 | 15422 | 13550 |

Every run at 7000bc4 meets 166 MHz with no hold violation. The first cut
classified the whole stack on the decode beat and worked out the slot
sources as the request was pushed, six LUTs from the decode registers into
the request queue:

```
u_parser.parsed_seven -> u_requests.push_data (6 LUTs) -> u_requests.memory WD
6.24 ns, 1.48 ns logic, 4.77 ns routing
```

At 7000bc4 the stack is scanned as its beats arrive, the slot sources are
registered from a copy of the queue head's ELI flags, the merged request is
registered before the compaction, and the frame-end keep decision is
registered with the end beat. Seed 4 is the closest, on a path that release
1.0 already had:

```
u_release.u_orphans.read_ptr -> orphan_ok_now -> pop -> orphan_used (carry)
5.96 ns, 0.07 ns to spare
```

Seeds 5 and up were not run, and the full design was not placed again.
