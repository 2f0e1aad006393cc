# Hold analysis probe

nextpnr-ecp5 prints its hold count only when it is not zero, and the routed
runs of both variants printed nothing about hold. We built a probe to find out
whether that silence is a result. `flow/probes/hold_probe.sv` launches a
register on `clk` and captures it on `clk_late`, which is `clk` passed through
a chain of kept LUT4 cells, so the capture clock arrives after the launch
clock and the capture register takes the data launched on the same edge. A
third register takes the captured bit back on `clk`. Both clocks are
constrained to 125 MHz. The probe was run with nextpnr-ecp5 0.11.1, static
placer, seed 1, with and without `--ignore-rel-clk`, at 1, 12 and 24 LUTs:

```
yosys -p "read_slang -D SYNTHESIS -G DELAY_LUTS=12 flow/probes/hold_probe.sv --top hold_probe; \
          hierarchy -top hold_probe; synth_ecp5 -top hold_probe -json hold_probe.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json hold_probe.json \
  --lpf flow/probes/hold_probe.lpf --placer static --seed 1 --ignore-rel-clk \
  --report report.json --detailed-timing-report --log nextpnr.log
```

`tests/flow/test_checks.py` runs the 12-LUT case and checks the outcome below.

## What nextpnr reported

Every case reported exactly one hold violation, and nextpnr exited non-zero.
With 12 LUTs:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge clk_late' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -2.16 -2.16 Net  (63,48) -> (63,47)
Info:   clk-skew -2.40 -4.56 Net  (63,48) -> (63,47)
Info:   clk-to-q  0.33 -4.23 Source capture_TRELLIS_FF_Q.Q
Info:    routing  0.54 -3.69 Net capture (63,48) -> (63,47)
Info:       hold -0.23 -3.92 Source dout_TRELLIS_FF_Q.M
```

| LUTs in the clock | clk-to-clk | clk-skew | Hold slack | Path reported |
|---|---|---|---|---|
| 1 | -0.18 ns | -2.67 ns | -2.20 ns | clk_late to clk |
| 12 | -2.16 ns | -2.40 ns | -3.92 ns | clk_late to clk |
| 24 | -4.32 ns | -1.60 ns | -5.45 ns | clk_late to clk |

The violation is reported on the wrong path. The register pair built to
violate (clk to clk_late) is reported with the same offsets added to its
arrival time, as if its capture clock came early, and the path back to clk,
which has several nanoseconds of real hold margin, is the one flagged. The
`clk-to-clk` term grows by exactly the 0.18 ns LUT delay per stage and leaves
out the routes between the LUTs, and `clk-skew` is the difference of the
clock routes measured from each clock net's own driver. So nextpnr does
analyse hold, across clocks that it derives from one another as well, and
`--ignore-rel-clk` does not turn that off, but it times a clock made in fabric
with the wrong sign. The same run also shows that the global clock networks
carry no delay in nextpnr's ECP5 model: the SDF that nextpnr writes for the
routed designs gives 0 ps from every DCCA output to every clock pin.

## What follows for the flow

- A clean hold result is accepted only from a log that reached its
  post-route timing report (`flow/hold_check.py`), and the timing summary
  prints the hold result of each run.
- `flow/crossings.py` fails any routed design with a clock pin driven from
  fabric, because nextpnr's hold figure would be wrong there. The engine has
  none.
- For registers on one global clock the model has no skew, so the hold check
  compares only clock-to-output and routing with the hold time. The 0 found
  in both routed variants is a result of that model. The real skew of the
  primary clock networks is not analysed and is assumed small against the
  0.33 ns minimum clock-to-output.

## What nextpnr does not analyse

- Pin timing: the LPF gives no input or output delays to nextpnr, and pad
  paths are reported only as unconstrained maximum delays. The interface
  document budgets every interface by hand.
- Clock insertion of the primary clock networks (modelled as zero).
- The write-clock-to-output arc of distributed RAM, which the SDF leaves out.
  The read of a crossing FIFO's memory is therefore timed from the read
  address only, and `flow/crossings.py` adds the 0.717 ns arc from the
  Trellis database.
- Setup across clocks, which `--ignore-rel-clk` removes. `flow/crossings.py`
  bounds those paths instead.

Not checked: a hold violation between two registers of one global clock
could not be built, because the model gives such a pair no skew. The probe
shows the reporting path works, not that nextpnr would find a real
same-clock hold problem on silicon.
