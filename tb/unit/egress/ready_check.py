#!/usr/bin/env python3
import json
import sys

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "TRELLIS_FF"}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: ready_check.py netlist.json top port [port ...]")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    top = netlist["modules"].get(sys.argv[2])
    if top is None:
        sys.exit(f"ready_check: no module {sys.argv[2]} in {sys.argv[1]}")

    # DRIVERS OF EVERY BIT
    drivers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = (name, cell["type"], port)

    # PORT CHECK
    failures = 0
    checked = 0
    for port in sys.argv[3:]:
        if port not in top["ports"]:
            print(f"ready_check: no port {port}")
            failures += 1
            continue
        for index, bit in enumerate(top["ports"][port]["bits"]):
            checked += 1
            driver = drivers.get(bit) if isinstance(bit, int) else None
            if driver is None:
                print(f"FAIL {port}[{index}] is not driven by a cell ({bit})")
                failures += 1
            elif driver[1] not in FLOPS or driver[2] != "Q":
                print(f"FAIL {port}[{index}] comes from {driver[1]} {driver[0]} port {driver[2]}")
                failures += 1
            else:
                print(f"ok   {port}[{index}] from {driver[1]} {driver[0]}")
    if checked == 0 or failures:
        sys.exit(f"ready_check: {failures} of {checked} bits not straight from a flip-flop")
    print(f"ready_check: all {checked} bits come straight from a flip-flop")


if __name__ == "__main__":
    main()
