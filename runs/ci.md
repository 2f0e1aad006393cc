# CI run at dabc3cc, alone

`.ci/run` on a fresh clone of dabc3cc (the case `reset_first_drop`, the
planted-fault runner's `add` command with the `remove-reset` operator and its
tests, and planted-fault row 12) with an empty HOME and no other job on the
machine took 27 min 28 s. All twelve stages passed. The same run on a fresh
clone of fcc4aca on the same machine, alone, also passed 12 of 12 and took
28 min 51 s, so the stages are slower on this machine than on that of the
run at fe74643 below, not because of the additions. The model tests took 84 s
alone on this machine against 415 s inside this run.

| Stage | Result | Seconds (fcc4aca) | What it showed |
|---|---|---|---|
| lint | pass | 19 (15) | Verilator `-Wall`, both variants |
| model-test | pass | 415 (347) | 141 model unit tests |
| cases-check | pass | 354 (326) | hash package and cases match their generators |
| pins | pass | 1 (1) | every port bit placed |
| flow-checks | pass | 521 (437) | 52 tests of the flow checks, 15 of the turnaround check, 27 of the planted-fault runner (8 before) |
| tb-direct | pass | 1287 (1322) | 56 of 56 cases, no known misses, `latency_idle_direct` 1857.2 ns, `reset_first_drop_direct` 210 s |
| tb-hashed | pass | 1297 (1316) | 58 of 58 cases, no known misses, `latency_idle_hashed` 1929.2 ns, `reset_first_drop_hashed` 214 s |
| pack-direct | pass | 1064 (1123) | 36,767 LUT4 equivalents; tristate enables; packing |
| pack-hashed | pass | 1099 (1161) | 37,703 LUT4 equivalents |
| mutants | pass | 1577 (1651) | faults 1, 4, 5, 6, 7, 10, 11 and 12 caught, fault 2 listed as equivalent and not run |
| fourstate | pass | 1137 (1192) | no unknown control output after reset in either variant |
| unit-tests | pass | 1647 (1731) | 28 of 28 steps |

Row 12 removes the reset of the ingress parser's `frame_start`. Here it is
caught by `reset_first_drop_hashed` after 41 cases passed. Before that case,
`flow/mutants.py run --only 12` at a32110b (the row on the case set of
fcc4aca) printed:

```
unmodified-rtl: passes every check passed
unmodified-constraints: passes every check passed
fault  12 rtl         rtl/ingress/ingress_parser.sv:405 remove-reset: missed every check passed
```

That run exits 1 in any case, because one row cannot make up the three caught
faults with one in the constraints that the runner asks for.

# CI run at fe74643

`.ci/run` on a fresh clone of fe74643 (the DQ pin cells, the SRAM
controller's new lock, the turnaround check and its tests, and the netlist
models) with an empty HOME and no other job on the machine took 10 min 21 s.
All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 6 | Verilator `-Wall`, both variants |
| model-test | pass | 148 | 141 model unit tests |
| cases-check | pass | 138 | hash package and cases match their generators |
| pins | pass | 0 | every port bit placed |
| flow-checks | pass | 153 | 52 tests of the flow checks, 15 of the turnaround check, 8 of the planted-fault runner |
| tb-direct | pass | 394 | 55 of 55 cases, no known misses, `latency_idle_direct` 1857.2 ns |
| tb-hashed | pass | 390 | 57 of 57 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 346 | 36,767 LUT4 equivalents; tristate enables of MISO, MDIO and DQ; packing |
| pack-hashed | pass | 347 | 37,703 LUT4 equivalents |
| mutants | pass | 491 | faults 1, 4, 5, 6, 7, 10 and 11 caught, fault 2 listed as equivalent and not run |
| fourstate | pass | 296 | no unknown control output after reset in either variant |
| unit-tests | pass | 621 | 28 of 28 steps |

# CI run at 64569a4, alone

`.ci/run` on a fresh clone of 64569a4 (the records and documents of the run
at e5e89c9 on top of 710c106, with the same RTL, tests and flow) with an
empty HOME and no other job on the machine took 11 min 17 s. All twelve
stages passed: lint 9 s, model-test 164 s, cases-check 145 s, pins 0 s,
flow-checks 139 s, tb-direct 418 s, tb-hashed 424 s, pack-direct 374 s,
pack-hashed 382 s, mutants 526 s, fourstate 369 s, unit-tests 677 s.

# CI run at 710c106

`.ci/run` on a fresh clone of 710c106 (the context count mend, the cases
`peak_reset_in_flight` and the lookup unit testbench's context count sweep)
with an empty HOME took 11 min 32 s. No other job ran beside it except the
eight pin reads of `flow/crossings.py --io` on the runs at e5e89c9 in its
first minutes. All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 8 | Verilator `-Wall`, both variants |
| model-test | pass | 178 | 141 model unit tests |
| cases-check | pass | 165 | hash package and cases match their generators |
| pins | pass | 0 | every port bit placed |
| flow-checks | pass | 151 | 52 tests of the flow checks, 8 of the planted-fault runner |
| tb-direct | pass | 446 | 55 of 55 cases, no known misses, `latency_idle_direct` 1857.2 ns, `peak_reset_in_flight_direct` 156 s |
| tb-hashed | pass | 449 | 57 of 57 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 395 | 36,766 LUT4 equivalents; tristate enables; packing |
| pack-hashed | pass | 393 | 37,702 LUT4 equivalents |
| mutants | pass | 548 | faults 1, 4, 5, 6, 7, 10 and 11 caught (row 6 at its new line 455), fault 2 listed as equivalent and not run |
| fourstate | pass | 378 | no unknown control output after reset in either variant |
| unit-tests | pass | 692 | 28 of 28 steps; host seed 1 376 s, lookup seed 1 338 s |

Two earlier runs of the same work failed the unit-test stage alone, each on a
time-out of the host unit testbench's first seed, which then had a limit of
600 s:

- 56d50a3 (the first form of the mend), beside simulations of other work with
  a load average of 21 to 27 on 15 cores: 11 of 12 in 16 min 4 s.
- 14abe0e, beside `make full` at e5e89c9: 11 of 12 in 19 min 17 s, with
  model-test at 421 s and mutants at 1,012 s.

The first seed runs while every other unit builds. It took 129 s inside `make
full` once the place and route runs had ended and 294 to 550 s in earlier CI
runs. 710c106 raises the limit to 1800 s; a run that reaches it still fails.
One run between them, at e5e89c9 with a lighter load, passed 12 of 12 in
11 min 24 s.

# CI run at 49496f5, alone

`.ci/run` on a fresh clone of 49496f5 (the records of the run at da8eed8,
with the same RTL, tests and flow) with an empty HOME and no other job on the
machine took 10 min 50 s. All twelve stages passed: lint 8 s, model-test
146 s, cases-check 129 s, pins 0 s, flow-checks 120 s, tb-direct 398 s,
tb-hashed 393 s, pack-direct 356 s, pack-hashed 356 s, mutants 484 s (faults
1, 4, 5, 6, 7, 10 and 11 caught, fault 2 listed as equivalent), fourstate
320 s, unit-tests 650 s (28 of 28 steps).

# CI run at da8eed8

`.ci/run` on a fresh clone of da8eed8 (the host read effects and the
planted-fault runner that places rows by their text) with an empty HOME took
14 min 54 s, beside `make full PNR_JOBS=8` of the same commit for its whole
length. All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 7 | Verilator `-Wall`, both variants |
| model-test | pass | 186 | 141 model unit tests |
| cases-check | pass | 165 | hash package and cases match their generators |
| pins | pass | 1 | every port bit placed |
| flow-checks | pass | 141 | 52 tests of the timing, hold, crossing, path, region and skew checks, 8 of the planted-fault runner |
| tb-direct | pass | 647 | 54 of 54 cases, no known misses, `latency_idle_direct` 1857.2 ns |
| tb-hashed | pass | 650 | 56 of 56 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 546 | 36,751 LUT4 equivalents; tristate enables; packing |
| pack-hashed | pass | 567 | 37,652 LUT4 equivalents |
| mutants | pass | 740 | faults 1, 4, 5, 6, 7, 10 and 11 caught, fault 2 listed as equivalent and not run |
| fourstate | pass | 430 | no unknown control output after reset in either variant |
| unit-tests | pass | 894 | 28 of 28 steps on seeds 1 to 3, `egress_tx_drain_rate` judged as a listed miss |

The planted-fault stage of 4a640b8 passed while a row whose line had only
moved was dropped as gone. With the runner of 4a640b8 in place, the eight
tests of `tests/flow/test_mutants.py` all fail; on the moved row it printed
"gone ... faults: 3 passed, 0 failed" and exited 0. On a scratch copy of the
tree with one line inserted above row 5, its `draw` dropped rows 5 and 7,
where the present runner moves them to lines 206 and 335, and with row 5's
text deleted the present runner's `run --only 5` fails with "the row cannot
be placed: its text is no longer in rtl/ingress/ingress_release.sv".

`.ci/run` on a fresh clone of fc8e1eb (release 1.2's records) passed 12 of
12 stages on this machine before any change, its longest stage the unit
tests at 565 s.

# CI run at 36623dd (release 1.2, alone)

`.ci/run` on a fresh clone of 36623dd (the documents of release 1.2 on the RTL of 4a640b8) with an empty HOME and no other job on the machine took 10 min 11 s. All twelve stages passed: lint 6 s, model-test 135 s, cases-check 128 s, pins 0 s, flow-checks 126 s, tb-direct 432 s, tb-hashed 431 s, pack-direct 360 s, pack-hashed 364 s, mutants 502 s (faults 1, 4, 5, 6, 7, 10 and 11 caught), fourstate 294 s, unit-tests 611 s (28 of 28 steps).

# CI run at 4a640b8 (release 1.2)

`.ci/run` on a fresh clone of 4a640b8 with an empty HOME took 16 min 30 s, beside `make full PNR_JOBS=8` of the same commit for its whole length. All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 8 | Verilator `-Wall`, both variants |
| model-test | pass | 185 | 138 model unit tests |
| cases-check | pass | 165 | hash package and cases match their generators |
| pins | pass | 0 | every port bit placed |
| flow-checks | pass | 183 | 52 tests of the hold, timing, crossing, path, region and clock skew checks |
| tb-direct | pass | 788 | 48 of 48 cases, no known misses, `latency_idle_direct` 1857.2 ns |
| tb-hashed | pass | 787 | 50 of 50 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 638 | 36,737 LUT4 equivalents; tristate enables; packing |
| pack-hashed | pass | 670 | 37,638 LUT4 equivalents |
| mutants | pass | 860 | faults 1, 4, 5, 6, 7, 10 and 11 caught |
| fourstate | pass | 615 | no unknown control output after reset in either variant |
| unit-tests | pass | 990 | 28 of 28 steps on seeds 1 to 3, `egress_tx_drain_rate` judged as a listed miss |

The run before it, on a fresh clone of 7bc7829 beside `make full` of that commit, took 16 min and failed only the unit-test stage: the host unit testbench did not build, because Icarus rejects the array parameter of the host block's write decode. 4a640b8 writes it as one vector with the same synthesized netlist.

CI alone was last timed at 7b0b83c (10 min 40 s) and was not run alone at 4a640b8; beside `make full` it stayed within the twenty-minute aim.

# CI runs at 727f963 and ce246a1 on five cores

`taskset -c 10-14 make ci` at 727f963 (the crossing testbench without `--hold`, with its clock stop and drift cases, and the `rx_port_resets` pair in the testbench stages) took 14 min 7 s, and the same command on an export of ce246a1 right after took 12 min 13 s. Both ran with the synthesis of an earlier run kept, so the pack stages took about a minute, beside other jobs on the machine. Fifteen cores were not used.

| Stage | ce246a1 | 727f963 | What it showed at 727f963 |
|---|---|---|---|
| lint | pass, 32 s | pass, 39 s | |
| model-test | pass, 254 s | pass, 336 s | 126 model unit tests |
| cases-check | pass, 247 s | pass, 322 s | cases match their generators, `rx_port_resets` included |
| pins | pass, 1 s | pass, 1 s | |
| flow-checks | pass, 196 s | pass, 225 s | |
| tb-direct | FAIL, 716 s | FAIL, 839 s | 46 of 47 cases, `rx_port_resets_direct` passes in 78 s, `board_reset_direct` fails |
| tb-hashed | FAIL, 731 s | FAIL, 847 s | 48 of 49 cases, `rx_port_resets_hashed` passes in 79 s, `board_reset_hashed` fails |
| pack-direct | pass, 62 s | pass, 73 s | |
| pack-hashed | pass, 63 s | pass, 65 s | |
| mutants | FAIL, 733 s | FAIL, 847 s | faults 1, 4, 5, 6, 7, 10 and 11 caught, the unmodified baseline fails on `board_reset` |
| fourstate | pass, 557 s | pass, 584 s | |
| unit-tests | FAIL, 566 s | FAIL, 646 s | 25 of 28 steps, every crossing step passes, `host_s1` to `host_s3` fail |

Both trees fail the same cases, which 587b1e5 changed without their tests: `board_reset` in both variants reads VERSION[15:8] as 3 where the case expects 2, and the host unit testbench on seeds 1 to 3 reads the same VERSION and finds the PHY reset pins released after a reg_clk reset. At ce246a1 the thirteen crossing steps also fail, because the crossing testbench still sets `HOLD_POINTERS`, which `cdc_fifo` no longer has.

The receive port reset pair adds its build with the metastability model (38 s with five jobs) and about 80 s of one job to each testbench stage, which grew by 123 s and 116 s. No fault of the mutant stage reached the pair, so no fault built the model. On fifteen cores the testbench stages took 375 s at 7b0b83c against 640 s for the unit-test stage, so the pair is kept in the testbench stages. CI on fifteen cores with the pair was not run.

An earlier run of the same stages at 385164f, with every stage built from scratch and more load on the machine, took 19 min 48 s, against 17 min 41 s for ce246a1 from scratch. The failures were the same.

# CI run at 7b0b83c

`.ci/run` on a fresh clone of 7b0b83c (the lookup crossings holding their write pointers, the crossing FIFO testbench, the pipeline model's owed size) with an empty HOME took 10 min 40 s with no other job running. All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 9 | Verilator `-Wall`, both variants |
| model-test | pass | 130 | 126 model unit tests |
| cases-check | pass | 121 | hash package and cases match their generators |
| pins | pass | 0 | every port bit placed |
| flow-checks | pass | 90 | 43 tests of the hold, timing, crossing, path and region checks |
| tb-direct | pass | 375 | 46 of 46 cases, no known misses, `latency_idle_direct` 1857.2 ns |
| tb-hashed | pass | 371 | 48 of 48 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 371 | 36,427 LUT4 equivalents, 29,773 FF, 120 EBR; tristate enables; packing |
| pack-hashed | pass | 384 | 37,328 LUT4 equivalents, 29,989 FF, 120 EBR |
| mutants | pass | 511 | faults 1, 4, 5, 6, 7, 10 and 11 caught |
| fourstate | pass | 344 | no unknown control output after reset in either variant |
| unit-tests | pass | 640 | 34 of 34 unit testbench steps on seeds 1 to 3, the three listed misses of the crossing testbench judged as such |

The run before it, at e24441e, passed all twelve stages in 10 min 3 s, but its fault stage reported row 6 gone: a two-line comment in `lookup_top` had moved the row's line, so only six faults were run. 7b0b83c takes the comment out again; its lookup netlists are the same cell by cell as those of `make full` at 56840cc.

# CI run at 16bbb6c

`.ci/run` on a fresh clone of 16bbb6c (the netlists of release 1.1, the pipeline model's owed size and the gray check on the host's SRAM done count) with an empty HOME took 11 min 52 s, beside one three-core job. All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 8 | Verilator `-Wall`, both variants |
| model-test | pass | 125 | 126 model unit tests |
| cases-check | pass | 125 | hash package and cases match their generators |
| pins | pass | 0 | every port bit placed |
| flow-checks | pass | 92 | 43 tests of the hold, timing, crossing, path and region checks |
| tb-direct | pass | 419 | 46 of 46 cases, no known misses, `latency_idle_direct` 1857.2 ns |
| tb-hashed | pass | 422 | 48 of 48 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 429 | 36,498 LUT4 equivalents, 29,773 FF, 120 EBR; tristate enables; packing |
| pack-hashed | pass | 432 | 37,417 LUT4 equivalents, 29,989 FF, 120 EBR |
| mutants | pass | 567 | faults 1, 4, 5, 6, 7, 10 and 11 caught |
| fourstate | pass | 396 | no unknown control output after reset in either variant |
| unit-tests | pass | 712 | 21 of 21 unit testbench steps on seeds 1 to 3 |

Every unit netlist and both glue netlists of this run are the same cell by cell as those of `make full` at 2103d08 (`flow/shell_names.py --netlist`, seven units and two glue netlists), so the gray check, which sits inside `ifndef SYNTHESIS`, changed no netlist.

# CI run at fd48dbd (release 1.1)

`.ci/run` on a fresh clone of fd48dbd (the RTL of 300cfd5 and the lock of
2103d08) with an empty HOME took 18 min 0 s, after `make full` had ended and
beside one other job of four processes. All twelve stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 22 | Verilator `-Wall`, both variants |
| model-test | pass | 225 | 126 model unit tests |
| cases-check | pass | 196 | hash package and cases match their generators |
| pins | pass | 0 | every port bit placed |
| flow-checks | pass | 163 | 43 tests of the hold, timing, crossing, path and region checks |
| tb-direct | pass | 709 | 46 of 46 cases, no known misses, `latency_idle_direct` 1857.2 ns |
| tb-hashed | pass | 712 | 48 of 48 cases, no known misses, `latency_idle_hashed` 1929.2 ns |
| pack-direct | pass | 714 | 36,498 LUT4 equivalents, 29,773 FF, 120 EBR; tristate enables; packing |
| pack-hashed | pass | 710 | 37,417 LUT4 equivalents, 29,989 FF, 120 EBR |
| mutants | pass | 896 | faults 1, 4, 5, 6, 7, 10 and 11 caught |
| fourstate | pass | 709 | no unknown control output after reset in either variant |
| unit-tests | pass | 1080 | 21 of 21 unit testbench steps on seeds 1 to 3 |

The longest stage is the new unit-test stage, so CI now ends close to its
twenty-minute aim. An earlier run of the same stages at 2103d08, beside the
first 37 minutes of `make full`, took 29 min 32 s and passed all twelve.

Not run in CI: `make model`, the full-length cases, place and route, the
netlist smoke test and the out-of-context runs.

# CI run at 1019282

`.ci/run` on a fresh clone of 1019282 (the egress RTL of 4a319d6 and its new
lock) with an empty HOME, beside the eight place and route runs and the
simulations of `make full`, took 15 min 26 s. All eleven stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 13 | Verilator `-Wall`, both variants, with the waivers of `flow/lint.vlt` |
| model-test | pass | 164 | 86 model unit tests |
| cases-check | pass | 143 | hash package and cases match their generators |
| pins | pass | 1 | 169 port bits placed |
| flow-checks | pass | 174 | 29 tests: hold, timing, crossing and path checks fail on their probes and doctored reports |
| tb-direct | pass | 668 | 37 of 37 cases, no known misses, `latency_idle_direct` 1846.4 ns |
| tb-hashed | pass | 709 | 39 of 39 cases, no known misses, `latency_idle_hashed` 1918.4 ns |
| pack-direct | pass | 749 | 35,487 LUT4 equivalents, 29,601 FF, 120 EBR (24 DP16KD, 96 PDPW16KD); tristate enables; packing |
| pack-hashed | pass | 753 | 36,406 LUT4 equivalents, 29,817 FF, 120 EBR (24 DP16KD, 96 PDPW16KD) |
| mutants | pass | 926 | baseline from the testbench stages; faults 1, 4, 5, 6 and 7 caught |
| fourstate | pass | 724 | no unknown control output after reset in either variant |

Not run in CI: `make model`, the unit testbenches, the full-length cases,
place and route, the netlist smoke test and the out-of-context runs.

`.ci/run` on a fresh clone of d44bf55 (records and docs changed since
1019282), on an otherwise idle machine, passed all eleven stages again in
7 min 42 s.

# CI run at a7a3854

`.ci/run` on a fresh clone of a7a3854 with an empty HOME, beside the eight
place and route runs and the simulations of `make full`, took 14 min 3 s. All
eleven stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 10 | Verilator `-Wall`, both variants, with the waivers of `flow/lint.vlt` |
| model-test | pass | 143 | 86 model unit tests |
| cases-check | pass | 122 | hash package and cases match their generators |
| pins | pass | 0 | 169 port bits placed |
| flow-checks | pass | 144 | 29 tests: hold, timing, crossing and path checks fail on their probes and doctored reports |
| tb-direct | pass | 603 | 37 of 37 cases, no known misses, `latency_idle_direct` 1846.4 ns |
| tb-hashed | pass | 637 | 39 of 39 cases, no known misses, `latency_idle_hashed` 1918.4 ns |
| pack-direct | pass | 685 | 34,793 LUT4 equivalents, 28,982 FF, 120 EBR (24 DP16KD, 96 PDPW16KD); tristate enables; packing |
| pack-hashed | pass | 688 | 35,712 LUT4 equivalents, 29,198 FF, 120 EBR (24 DP16KD, 96 PDPW16KD) |
| mutants | pass | 843 | baseline from the testbench stages; faults 1, 4, 5, 6 and 7 caught |
| fourstate | pass | 637 | no unknown control output after reset in either variant |

Not run in CI: `make model`, the unit testbenches, the full-length cases,
place and route, the netlist smoke test and the out-of-context runs.

`.ci/run` on a fresh clone of 3d64a2d (records and docs changed since
a7a3854), on an otherwise idle machine, passed all eleven stages again in
9 min 17 s.

# CI run at b6890f8

`.ci/run` on a fresh clone of b6890f8 with an empty HOME, beside four place
and route runs, took 12 min 29 s. All eleven stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 13 | Verilator `-Wall`, both variants, with the waivers of `flow/lint.vlt` |
| model-test | pass | 133 | 86 model unit tests |
| cases-check | pass | 119 | hash package and cases match their generators |
| pins | pass | 0 | 169 port bits placed |
| flow-checks | pass | 135 | 29 tests: hold, timing, crossing and path checks fail on their probes and doctored reports |
| tb-direct | pass | 490 | 37 of 37 cases, no known misses, `latency_idle_direct` 1846.4 ns |
| tb-hashed | pass | 519 | 39 of 39 cases, no known misses, `latency_idle_hashed` 1918.4 ns |
| pack-direct | pass | 568 | 34,830 LUT4 equivalents, 31,566 FF, 120 EBR; tristate enables; packing |
| pack-hashed | pass | 583 | 35,749 LUT4 equivalents, 31,782 FF, 120 EBR |
| mutants | pass | 748 | baseline from the testbench stages; faults 1, 4, 5, 6 and 7 caught |
| fourstate | pass | 572 | no unknown control output after reset in either variant |

The run before it, at c5c458b, passed ten stages and failed lint: the new
copies of the reset synchronizer's last stage carried the SYNCASYNCNET warning
that the old waivers had held at their consumers, and the top level's
`core_rst_n` became a testbench-only name. `flow/lint.vlt` now waives both
with their reasons.

Not run in CI: `make model`, the unit testbenches, the full-length cases,
place and route, the netlist smoke test and the out-of-context runs.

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

# CI run at 5aa6892

`.ci/run` on a fresh clone of 5aa6892 with an empty HOME, beside two stopped
place-and-route runs, took 8 min 38 s. All eleven stages passed.

| Stage | Result | Seconds | What it showed |
|---|---|---|---|
| lint | pass | 8 | Verilator `-Wall`, both variants |
| model-test | pass | 79 | model unit tests |
| cases-check | pass | 69 | hash package and cases match their generators |
| pins | pass | 1 | 169 port bits placed |
| flow-checks | pass | 47 | hold, timing and crossing checks fail on their probes and doctored reports |
| tb-direct | pass | 330 | 37 of 37 cases, no known misses |
| tb-hashed | pass | 346 | 39 of 39 cases, no known misses |
| pack-direct | pass | 385 | per-unit synthesis, tristate enables of MISO and MDIO, packing |
| pack-hashed | pass | 386 | the same for the hashed variant |
| mutants | pass | 518 | baseline from the two testbench stages; faults 1, 4, 5, 6 and 7 caught |
| fourstate | pass | 373 | no unknown control output after reset in either variant |

The run before it, at 224c78a, failed three stages: the `mdio` case read
0xFFFF from every PHY because PHY_CONTROL now resets to 3 and holds the PHYs in
reset, the four-state run flagged MISO still driven in the 80 ns after CS#
rose, which the synchronized enable allows, and the fault stage failed its
baseline on the same `mdio` runs. 5aa6892 releases the PHYs in that case,
times MDIO frames at the new MDC period and lets the four-state check allow
the release time.

Rows 2 and 3 of the fault table left it because their lines changed, and rows
6 and 7 were drawn with seed 7 before this run.
