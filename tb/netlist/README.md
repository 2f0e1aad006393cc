# Netlist smoke test

The top-level testbench runs one short case on the synthesized netlist of
each variant. Yosys writes the `synth_ecp5` result (`build/synth_<variant>/enping.json`)
back as Verilog under the name `enping_netlist`, and `enping_top.sv` here
wraps it under the top-level name with the pins of the RTL. Verilator then
builds the testbench with the ECP5 cell models where Yosys installs them
(`ecp5/cells_sim.v` and `simcells.v` for the tristate buffers under
`yosys-config --datdir`).

```
make netlist-smoke                    # synthesizes if needed, then both variants
tb/netlist/run.sh smoke_short hashed  # one variant, after make synth-hashed
```

The case is `smoke_short`: ports 0 and 1 exchange three frames each with
one-label stacks, and the final phase reads every counter that the model
predicts. It passes only if every frame matches the model and every register
read matches.

## Models

Yosys ships EHXPLLL, IDDRX1F, ODDRX1F and DP16KD only as black boxes, so
`ecp5_models.v` gives them behavioural models. It is read ahead of the Yosys
models, because Verilator keeps the first of two definitions. Its TRELLIS_IO
replaces Yosys's model, which compares T with z and which Verilator rejects as
a tristate port. The four-state run reads the same file for the DQ pin cell's
OFS1P3BX and BB, which it sees before synthesis maps them.

| Cell | Model |
|---|---|
| EHXPLLL | the reference period is measured and the outputs run at the divided VCO frequency from lock, which comes 16 reference edges after start. Phase settings are ignored, so the PLL stands in for the testbench clocks of the RTL runs |
| IDDRX1F | Q0 is the rising-edge sample and Q1 the following falling-edge sample, both registered at the next rising edge, as in the RTL stand-in |
| ODDRX1F | D0 and D1 are registered at the rising edge and leave in the high and low half of the clock |
| TRELLIS_IO | B is driven from I while T is low, and O follows B; an input buffer leaves B undriven |
| OFS1P3BX | D is registered at the rising edge while SP is high, PD sets it at once, and it powers up set |
| BB | B is driven from I while T is low, and O follows B |
| DP16KD | the two shapes Yosys maps to: 512 x 36 written on port A with four byte enables and read on port B, and 1024 x 18 on two ports that read before they write. Reads are registered once (NOREG), or twice with the port B output register in the 1024 x 18 shape that `ebr_ram` instantiates; contents start at zero, and any other setting or an initial value stops the run |

## Probes

Synthesis renames most registers, so the wrapper gives the testbench only
what survives it. The core_clk, the three domain resets and the receive reset
of every port come from the netlist, and a port counts as clock good once its
receive domain has left reset. Bus beats, context count, SRAM read count and
write wait read zero in the report, and the domain reset cases cannot run on
the netlist.

## Limits

- Verilator is two-state and the cell models carry no delays, so this shows
  the function of the netlist, not its timing.
- The build takes 10 to 20 minutes per variant and is kept while the netlist
  and the testbench files are unchanged. The case itself takes under a
  minute (645 us simulated at about 13 us/s).
