# Lookup overload, first runs

We ran `full_lookup_overload_direct` and `full_lookup_overload_hashed` on the
RTL of 61b9fee, which this work leaves unchanged. Every port receives
seven-label minimum frames back to back for 1.008 ms and then three-label
frames for 302 us, and terminates them to its neighbour. Frames that start up
to 50 us after the overload may be dropped as INGRESS_OVERFLOW, and every later
frame must leave.

```
tb/top/run_cases.sh --jobs 2 tests/cases/full_lookup_overload_direct tests/cases/full_lookup_overload_hashed
python3 tb/top/check_rates.py tests/cases/full_lookup_overload_direct tests/cases/full_lookup_overload_hashed
```

Both runs passed at 393295e, and so did the first runs at 50c713e, before the
rate bins and the lookup meter existed. No RTL change was needed. The machine
was shared, with a load average of about 12.

```
PASS full_lookup_overload_direct direct (78 s), latency max 726.0 ns, mean 385.0 ns
PASS full_lookup_overload_hashed hashed (76 s), latency max 726.0 ns, mean 391.8 ns
MEETS full_lookup_overload direct: ... forwarded 11.7189 Mpps of 11.9022 offered (98.46 %), limit 11.7188, line rate again 8.77 us after the overload; a request waited in 87.5 % of lookup_clk cycles, held by a decoded result alone in 75.0 % (10.5 % with the issue slot unused), by no free context in 0.0 %, by the take before in 12.5 %
MEETS full_lookup_overload hashed: ... forwarded 8.9289 Mpps of 11.9022 offered (75.02 %), limit 8.9286, line rate again 13.77 us after the overload; a request waited in 90.5 % of lookup_clk cycles, held by a decoded result alone in 14.6 % (3.0 % with the issue slot unused), by no free context in 66.3 %, by the take before in 9.5 %
```

| Figure | Direct | Hashed |
|---|---|---|
| Wall time of the case, two in parallel | 78 s | 76 s |
| Wall time of both, with two Verilator builds | 224 s | |
| Frames received, forwarded | 15,600, 15,485 | 15,600, 12,658 |
| INGRESS_OVERFLOW drops per port | 14 or 15 | 367 or 368 |
| Peak contexts in use | 17 | 32 |
| SRAM reads over the case | 93,999 | 148,676 |

Both variants forward within 0.01 % of the limit that the specification
derives: eight lookup_clk cycles a seven-label frame in the direct variant,
because a new request waits in every cycle a result is decoded, and fourteen
SRAM reads in the hashed one. The direct variant never ran out of contexts.
The hashed variant held all 32 for two thirds of the cycles, because the SRAM
is busy in every cycle. Every port got an equal share.

The checks were seen to fail once. A copy of the hashed case that allows no
loss after the overload failed with 3,566 errors. Three-label frames just after
the overload were dropped while the backlog drained, so the frames behind them
arrived while the scoreboard still waited for them. A copy of
`labels_three_direct` expecting one context in use at the end failed its
LOOKUP_STATUS read (0x00000800, peak 8 and none in use). Copies of the passing
direct rates file made `check_rates.py` miss with a transmit gap moved to
62 us after the overload, with one frame fewer in each of 90 bins, and with
the lookup file removed.

Not run: `make tb-full` as a whole, and the case with clock offsets, host
writes or a domain reset during the overload. The case sets no latency limit.
