#!/usr/bin/env python3
"""Print LUT4 equivalents, flip-flops and EBR per unit from a hierarchical Yosys 'stat -json'."""

import argparse
import json
import sys

from utilization import lut_equivalents


def short_name(module):
    # read_slang names each elaborated module after its first instance (mac_port$enping_top.g_port[0].u_mac)
    return module.split("$", 1)[-1].removeprefix("enping_top.") if "$" in module else module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json")
    parser.add_argument("--top", default="enping_top")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    try:
        modules = {name.lstrip("\\"): entry["num_cells_by_type"]
                   for name, entry in json.load(open(args.stat_json))["modules"].items()}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{args.stat_json}: no readable hierarchical statistics ({error})")
    if args.top not in modules:
        sys.exit(f"{args.stat_json}: module {args.top} not found")

    totals = {}

    def total(module):
        if module not in totals:
            cells = {}
            for kind, count in modules[module].items():
                inner = total(kind) if kind in modules else {kind: 1}
                for leaf, number in inner.items():
                    cells[leaf] = cells.get(leaf, 0) + count * number
            totals[module] = cells
        return totals[module]

    print(f"{'unit':44s} {'count':>5s} {'LUT4 eq':>8s} {'FF':>7s} {'EBR':>4s}")

    def show(module, count, depth):
        cells = total(module)
        indent = "  " * depth
        print(f"{indent + short_name(module):44s} {count:5d} {count * lut_equivalents(cells):8d} "
              f"{count * cells.get('TRELLIS_FF', 0):7d} {count * (cells.get('DP16KD', 0) + cells.get('PDPW16KD', 0)):4d}")
        if depth < args.depth:
            for kind, number in sorted(modules[module].items()):
                if kind in modules:
                    show(kind, count * number, depth + 1)

    show(args.top, 1, 0)


if __name__ == "__main__":
    main()
