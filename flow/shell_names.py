#!/usr/bin/env python3
"""Compare the flattened cell names of two hierarchical netlists, unit by unit.

By default every unit must keep exactly its cell names. With --changed UNIT, that unit must
change and every other unit must keep its names.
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--skip", nargs="*", default=[], help="units that may differ, such as u_lookup")
    parser.add_argument("--changed", help="the one unit that must differ")
    args = parser.parse_args()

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
