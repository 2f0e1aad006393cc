#!/usr/bin/env python3
"""Compare the flattened cell names of two hierarchical netlists, unit by unit.

By default every unit must keep exactly its cell names. With --changed UNIT, that unit must
change and every other unit must keep its names. With --netlist TOP, two flat netlists of one
unit must agree cell by cell in name, type, parameters and the driver of every input.
"""

import argparse
import json
import sys

sys.path.insert(0, "flow")
import floorplan  # noqa: E402


def flat_names(path):
    modules = json.load(open(path))["modules"]

    def walk(module, prefix):
        for name, cell in modules[module]["cells"].items():
            child = modules.get(cell["type"])
            if child is not None and not str(child.get("attributes", {}).get("blackbox", "0")).strip("0"):
                yield from walk(cell["type"], prefix + name + ".")
            elif cell["type"] != "$scopeinfo":
                yield prefix + name

    units = {}
    for name in walk("enping_top", ""):
        units.setdefault(floorplan.unit_of(name), set()).add(name)
    return units


# WHOLE NETLIST
# Bits are named by what drives them, so the comparison does not depend on Yosys's bit numbers.
def cell_view(path, top):
    modules = json.load(open(path))["modules"]
    if top not in modules:
        sys.exit(f"{path}: no module {top}")
    module = modules[top]
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for index, bit in enumerate(port["bits"]):
                drivers.setdefault(bit, f"port {name}[{index}]")
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers.setdefault(bit, f"{name}.{port}[{index}]")

    def source(bit):
        return bit if isinstance(bit, str) else drivers.get(bit, "undriven")

    view = {}
    for name, cell in module["cells"].items():
        if "port_directions" not in cell:
            sys.exit(f"{path}: cell {name} has no port directions")
        inputs = {port: [source(bit) for bit in bits] for port, bits in sorted(cell["connections"].items())
                  if cell["port_directions"].get(port) != "output"}
        view[name] = (cell["type"], sorted(cell.get("parameters", {}).items()), inputs)
    for name, port in module["ports"].items():
        if port["direction"] in ("output", "inout"):
            view[f"port {name}"] = ("port", [], {"bits": [source(bit) for bit in port["bits"]]})
    return view


def compare_netlists(first_path, second_path, top):
    first, second = cell_view(first_path, top), cell_view(second_path, top)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    changed = {"type": [], "parameters": [], "connections": []}
    for name in sorted(set(first) & set(second)):
        (type_a, parameters_a, inputs_a), (type_b, parameters_b, inputs_b) = first[name], second[name]
        if type_a != type_b:
            changed["type"].append(f"{name}: {type_a} -> {type_b}")
        elif parameters_a != parameters_b:
            differing = sorted(key for key in dict(parameters_a).keys() | dict(parameters_b).keys()
                               if dict(parameters_a).get(key) != dict(parameters_b).get(key))
            changed["parameters"].append(f"{name} ({first[name][0]}): {', '.join(differing)}")
        elif inputs_a != inputs_b:
            ports = sorted(port for port in inputs_a.keys() | inputs_b.keys() if inputs_a.get(port) != inputs_b.get(port))
            changed["connections"].append(f"{name} ({first[name][0]}): {', '.join(ports)}")

    print(f"{top}: {len(first)} cells and output ports in the first, {len(second)} in the second, "
          f"{len(set(first) & set(second))} in both")
    rows = [("only in the first", only_first), ("only in the second", only_second),
            ("other type", changed["type"]), ("other parameters", changed["parameters"]),
            ("other connections", changed["connections"])]
    for label, items in rows:
        print(f"  {label:20} {len(items):7d}")
        for item in items[:10]:
            print(f"    {item}")
        if len(items) > 10:
            print(f"    and {len(items) - 10} more")
    wrong = sum(len(items) for _, items in rows)
    print(f"{top}: {'same' if not wrong else 'DIFFERENT'}")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--skip", nargs="*", default=[], help="units that may differ, such as u_lookup")
    parser.add_argument("--changed", help="the one unit that must differ")
    parser.add_argument("--netlist", metavar="TOP", help="compare two flat netlists of TOP in full")
    args = parser.parse_args()

    if args.netlist:
        sys.exit(compare_netlists(args.first, args.second, args.netlist))

    first, second = flat_names(args.first), flat_names(args.second)
    wrong = 0
    print(f"{'unit':18} {'first':>7} {'second':>7} {'common':>7}  result")
    for unit in sorted(set(first) | set(second)):
        a, b = first.get(unit, set()), second.get(unit, set())
        same = a == b
        if unit in args.skip:
            result = "skipped"
        elif unit == args.changed:
            result = "changed as expected" if not same else "UNCHANGED"
            wrong += same
        else:
            result = "same" if same else "DIFFERENT"
            wrong += not same
        print(f"{unit:18} {len(a):7d} {len(b):7d} {len(a & b):7d}  {result}")
    if args.changed and args.changed not in first:
        print(f"no unit {args.changed}")
        wrong += 1
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
