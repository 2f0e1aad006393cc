#!/usr/bin/env python3
"""Check on the synthesized SRAM controller that neither handshake ready sees the other port in the same cycle."""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# The ready of each port and the inputs of the other port that must not reach it
# through gates alone. rst_n may, because it comes from the reset synchronizer.
RULES = {
    "wr_ready": ["rd_valid", "rd_req", "wr_valid", "wr_addr", "wr_data"],
    "rd_ready": ["wr_valid", "wr_addr", "wr_data"],
}
REGISTERED = ["wr_ready"]   # must be a flip-flop output with no gate between

# On the assembled design, registers of one side whose input cones must not reach
# the other side's registers through gates alone
HOST_WRITE = ("u_host.sram_addr", "u_host.sram_high", "u_host.sram_phase")
LOOKUP_READ = ("u_lookup.read_fifo", "u_lookup.sram_rd")
BOUNDARY = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "IDDRX1F", "ODDRX1F", "TRELLIS_IO", "EHXPLLL", "DCCA", "DCSC"}


def synthesize(source, json_path):
    files = ["rtl/common/mpls_pkg.sv", "rtl/mac/ddr_in.sv", "rtl/mac/ddr_out.sv", "rtl/sram/sram_dq_cell.sv", str(source)]
    script = (f"read_slang -D SYNTHESIS {' '.join(files)} --top sram_ctrl; hierarchy -top sram_ctrl; "
              f"synth -top sram_ctrl -flatten; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_ready_cones: yosys failed\n{result.stderr}")


def sequential(cell_type):
    return cell_type.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DFFSR", "$_DLATCH", "$_SR")) \
        or not cell_type.startswith("$")


def drivers(module):
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = name
    return driver


def register_sources(module, driver, registers):
    """Registers that reach the data, enable or reset inputs of the given ones through gates alone."""
    stack, seen, sources = [], set(), set()
    for name in registers:
        for pin in ("DI", "M", "CE", "LSR"):
            stack.extend(module["cells"][name]["connections"].get(pin, []))
    while stack:
        bit = stack.pop()
        if bit in seen or isinstance(bit, str) or bit not in driver:
            continue
        seen.add(bit)
        name = driver[bit]
        cell = module["cells"][name]
        if cell["type"] in BOUNDARY:
            sources.add(name)
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                stack.extend(bits)
    return sources


def check_assembled(netlist, out):
    result = subprocess.run(["yosys", "-q", "-p", f"read_json {netlist}; hierarchy -top enping_top; flatten; "
                             f"write_json {out}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_ready_cones: yosys failed\n{result.stderr}")
    module = json.loads(out.read_text())["modules"]["enping_top"]
    driver = drivers(module)

    errors = 0
    for sinks, sources in ((HOST_WRITE, LOOKUP_READ), (LOOKUP_READ, ("u_host.",))):
        registers = [name for name, cell in module["cells"].items()
                     if cell["type"] == "TRELLIS_FF" and name.startswith(sinks)]
        if not registers:
            print(f"no registers named {', '.join(sinks)}")
            errors += 1
            continue
        reached = sorted(name for name in register_sources(module, driver, registers) if name.startswith(sources))
        print(f"{len(registers)} registers of {sinks[0].split('.')[0]} {'/'.join(s.split('.')[1] for s in sinks)}: "
              f"{len(reached)} sources in {', '.join(sources)}")
        for name in reached[:5]:
            print(f"  reached from {name}")
        errors += bool(reached)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl/sram/sram_ctrl.sv")
    parser.add_argument("--out", default="build/sram/unit/sram_ctrl_cones.json")
    parser.add_argument("--assembled", help="assembled netlist, checked instead of the unit")
    args = parser.parse_args()

    if args.assembled:
        out = ROOT / args.out
        out.parent.mkdir(parents=True, exist_ok=True)
        errors = check_assembled(args.assembled, out)
        print("PASS check_ready_cones" if not errors else f"FAIL check_ready_cones: {errors} errors")
        return 1 if errors else 0

    out = ROOT / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    synthesize(args.source, out)
    module = json.loads(out.read_text())["modules"]["sram_ctrl"]

    # NET DRIVERS
    port_of_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_of_bit[bit] = name
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, cell)

    # INPUT CONES
    errors = 0
    for ready, forbidden in RULES.items():
        bits = module["ports"][ready]["bits"]
        seen, stack, reached, gates = set(), list(bits), set(), 0
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in port_of_bit:
                reached.add(port_of_bit[bit])
                continue
            if bit not in driver:
                print(f"{ready}: bit {bit} has no driver")
                errors += 1
                continue
            name, cell = driver[bit]
            if sequential(cell["type"]):
                continue
            gates += 1
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(pin_bits)

        bad = sorted(reached & set(forbidden))
        print(f"{ready}: {gates} gates, inputs reached {sorted(reached) or 'none'}")
        if bad:
            print(f"{ready}: reached by {', '.join(bad)} in the same cycle")
            errors += 1
        if ready in REGISTERED and gates:
            print(f"{ready}: not driven straight from a flip-flop")
            errors += 1

    if errors:
        print(f"FAIL check_ready_cones: {errors} errors")
        return 1
    print("PASS check_ready_cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
