# Four-state run

Verilator is two-state, so an unreset register that drives a pin looks like a
clean 0 in every testbench case. This run shows that no control output is
unknown once reset has ended. It runs the RTL of each variant in Icarus with
the receive clocks running, the ports idle, the SRAM data lines and MDIO
pulled up and no SRAM model.

Icarus cannot read the RTL's SystemVerilog, so Yosys elaborates it
(`read_slang -D SYNTHESIS`) and writes it back as Verilog without any
optimization pass. Processes stay processes, so an unknown condition takes
the else branch as it does in the RTL, and a register without reset or
initial value starts unknown. The PLL and the double-rate I/O cells are
black boxes under `SYNTHESIS`, and their models come from
`tb/netlist/ecp5_models.v`.

```
make fourstate                                   # both variants
tb/fourstate/run.sh hashed                       # one variant
tb/fourstate/run.sh --source COPY hashed         # the RTL of a scratch copy
```

## Sequence

The board reset is held for 1 us. Checking starts when the core, lookup and
reg domains have all left reset, and it lasts 60 us. In that time the host
reads ID, enables an interrupt, drives both PHY resets, reads a core_clk
register and an event counter, and sends an MDIO write on the left side and a
read on the right side.

| Output | Checked as |
|---|---|
| TX_CTL, TXC of every port | pins |
| SRAM CE#, WE#, ADV/LD#, clock | pins |
| SRAM DQ output enable | `u_sram.dq_drive` and the DQ pins, which read X if the enable is unknown |
| MDC, MDIO output enable | pins and `u_host.u_mdio.drive` |
| SPI MISO enable | MISO is high impedance whenever CS# is high |
| IRQ#, PHY reset | pins |

Every output is sampled on both edges of core_clk and reg_clk. The run fails
on any unknown sample, on an ID read that is not 0x4D504C53, on a time-out and
on any Icarus or Yosys error.

Read data on MISO are not a control output. The counter memories start at
zero from the configuration, which the RTL does not model, so an event
counter that was never written reads unknown here. Those bits are counted and
printed but do not fail the run.

## Limits

- The PLL model starts its outputs at lock and lowers LOCK 1 ns after time 0,
  so the asynchronous resets it drives see a real falling edge. A reset that
  only falls at time 0 is missed by Icarus processes that start later.
- The RTL is the Yosys reading of it. A construct that `read_slang` turns
  into a multiplexer merges unknown inputs where the RTL would take one
  branch, so the run can be more pessimistic than a four-state simulator that
  reads SystemVerilog directly.
