#!/usr/bin/env python3
"""Join the top-level netlist and the unit netlists into one hierarchical JSON for nextpnr."""

import argparse
import json
import sys


def is_blackbox(module):
    return str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("glue")
    parser.add_argument("units", nargs="+")
    args = parser.parse_args()

    glue = json.load(open(args.glue))
    top = glue["modules"]["enping_top"]
    modules = {name: module for name, module in glue["modules"].items()
               if name == "enping_top" or (is_blackbox(module) and "$enping_top." not in name)}

    # UNIT NETLISTS
    # Each unit run left its own module marked as top, so that mark is cleared here.
    units = {}
    for path in args.units:
        design = json.load(open(path))
        found = [name for name, module in design["modules"].items() if not is_blackbox(module)]
        if len(found) != 1:
            sys.exit(f"{path}: expected one synthesized module, found {found}")
        name = found[0]
        module = design["modules"][name]
        module.get("attributes", {}).pop("top", None)
        units[name] = module
        for other, definition in design["modules"].items():
            if other != name and other not in modules:
                modules[other] = definition
    modules.update(units)

    # INSTANCE BINDING
    for cell_name, cell in top["cells"].items():
        unit = cell["type"].split("$enping_top.")[0]
        if "$enping_top." in cell["type"]:
            if unit not in units:
                sys.exit(f"{cell_name}: no netlist given for unit {unit}")
            cell["type"] = unit
    missing = sorted(set(units) - {cell["type"] for cell in top["cells"].values()})
    if missing:
        sys.exit(f"unit netlists not instantiated by enping_top: {missing}")

    glue["modules"] = modules
    with open(args.output, "w") as handle:
        json.dump(glue, handle)
    counts = {name: len(module["cells"]) for name, module in units.items()}
    print(f"{args.output}: " + ", ".join(f"{name} {count} cells" for name, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
