# CI run at c611fe9

`.ci/run` ran on a fresh clone of commit c611fe9 with an empty HOME, as CI
does, while a place-and-route run shared the machine. Every stage runs in
parallel, so the wall time is that of the slowest stage plus setup, about
nine minutes.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 5 | Verilator `-Wall`, both variants |
| model-test | pass | 30 | 80 model unit tests |
| cases-check | pass | 9 | hash package and cases match their generators |
| pins | pass | 0 | 169 port bits placed (left 52, right 51, top 60, bottom 6) |
| tb-direct | pass | 185 | 26 of 26 cases, no known misses |
| tb-hashed | pass | 204 | 28 of 28 cases, no known misses |
| pack-direct | pass | 323 | 32,091 LUT4 equivalents, 28,666 FF, 120 EBR |
| pack-hashed | pass | 322 | 33,061 LUT4 equivalents, 28,995 FF, 120 EBR |
| mutants | pass | 470 | baselines pass; faults 1, 3, 4 and 5 caught, fault 2 equivalent |

The fault stage first runs the unmodified design through the same checks.
Two earlier runs on the way to this commit showed why: while a case was still
failing on the unmodified design, faults 2 and 5 looked caught by that case.
At c611fe9 the baseline passes, fault 5 (the reset value of an ingress
fence-drop flag) is caught by `retarget_fence_hashed`, whose fence never
completes, and fault 2 passes every check, as its equivalence note predicts.

```
unmodified-rtl: passes every check passed
unmodified-constraints: passes every check passed
fault   1 rtl         rtl/mac/mac_rx.sv:43 and-to-or: caught 0 passed, 4 failed
fault   2 rtl         rtl/egress/egress_block.sv:108 zero-to-one: missed (listed as equivalent) every check passed
fault   3 rtl         rtl/sram/sram_ctrl.sv:94 one-to-zero: caught 0 passed, 4 failed
fault   4 constraints constraints/enping.lpf:346 swap-iotype: caught check_pins: FAIL, 1 errors
fault   5 rtl         rtl/ingress/ingress_release.sv:205 zero-to-one: caught 22 passed, 1 failed
```

Not run in CI: `make model`, the full-length cases, place and route, and the
out-of-context runs.
