#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/(SLICE[ABCD])\.(K[01]|FF[01]|RAMW)$|^X(\d+)/Y(\d+)/(EBR\d*)$")
SITE_TYPES = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "flip-flop", "DP16KD": "EBR"}


class ReportError(Exception):
    pass


def load(path):
    try:
        return json.loads(path.read_text())
    except OSError as error:
        raise ReportError(f"no readable {path} ({error.strerror})")
    except ValueError as error:
        raise ReportError(f"{path} is not JSON ({error})")


def comb_kind(name, cell):
    mode = cell.get("parameters", {}).get("MODE", "")
    if mode == "CCU2" or "$CCU2_COMB" in name:
        return "carry"
    # The two LUT sites of the write port's slice hold placeholder cells (RAMW_BLOCK)
    if mode in ("DPRAM", "RAMW_BLOCK") or "$DPRAM_COMB" in name or "$RAMW_BLOCK" in name:
        return "distributed RAM"
    return "logic"


def region_sites(census_path, census, region, rectangles):
    if not isinstance(census, dict) or region not in census.get("sites", {}):
        raise ReportError(f"{census_path} has no site count for {region}")
    # A census counted for other rectangles than the run's would give wrong free figures
    if census.get("regions", {}).get(region) != rectangles:
        raise ReportError(f"{census_path} counts {region} as {census.get('regions', {}).get(region)}, "
                          f"the run places it at {rectangles}")
    sites = census["sites"][region]
    if not isinstance(sites, dict):
        raise ReportError(f"{census_path} has no site count for {region}")
    for bel_type in SITE_TYPES:
        if not isinstance(sites.get(bel_type), int) or sites[bel_type] <= 0:
            raise ReportError(f"{census_path} gives no {bel_type} site count for {region}")
    return sites


def occupancy(run, region, census_path, census):
    run = pathlib.Path(run)
    plan = load(run / "floorplan.json")
    design = load(run / "routed.json")
    if region not in plan.get("regions", {}):
        raise ReportError(f"{run}/floorplan.json has no region {region}")
    sites = region_sites(census_path, census, region, plan["regions"][region])
    keys = plan.get("keys")
    variant_units = plan.get("variant_units")
    if not keys or variant_units is None:
        raise ReportError(f"{run}/floorplan.json has no cell keys or variant units")
    modules = design.get("modules", {}) if isinstance(design, dict) else {}
    if len(modules) != 1:
        raise ReportError(f"{run}/routed.json holds {len(modules)} modules, not one flattened top")
    cells = next(iter(modules.values())).get("cells", {})
    if not cells:
        raise ReportError(f"{run}/routed.json has no cells")

    rectangles = plan["regions"][region]
    used = {}          # (owner, site type) to count
    kinds = {}         # (owner, kind) to count
    units = {}         # shell unit to [LUT4, carry, flip-flop, EBR] inside the region
    slices = {}        # (x, y, slice) to the owners of its flops
    outside = {}       # engine cells placed outside the region, by site type
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise ReportError(f"{run}/routed.json: {name} is not placed")
        location = re.match(r"^X(\d+)/Y(\d+)/", bel)
        if location is None:
            raise ReportError(f"{run}/routed.json: unparsed site {bel} of {name}")
        x, y = int(location[1]), int(location[2])
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles):
            if floorplan.key_unit(keys.get(name, name)) in variant_units and cell.get("type") in SITE_TYPES:
                label = SITE_TYPES[cell["type"]]
                outside[label] = outside.get(label, 0) + 1
            continue
        match = BEL.match(bel)
        if match is None:
            raise ReportError(f"{run}/routed.json: unexpected site {bel} of {name} ({cell.get('type')}) in {region}")
        cell_type = cell.get("type")
        unit = floorplan.key_unit(keys.get(name, name))
        owner = "engine" if unit in variant_units else "shell"
        if cell_type == "TRELLIS_RAMW":
            kinds[(owner, "distributed RAM write")] = kinds.get((owner, "distributed RAM write"), 0) + 1
            continue
        if cell_type not in SITE_TYPES:
            raise ReportError(f"{run}/routed.json: {name} of type {cell_type} at {bel} in {region}")
        used[(owner, cell_type)] = used.get((owner, cell_type), 0) + 1
        kind = comb_kind(name, cell) if cell_type == "TRELLIS_COMB" else SITE_TYPES[cell_type]
        kinds[(owner, kind)] = kinds.get((owner, kind), 0) + 1
        if cell_type == "TRELLIS_FF":
            slices.setdefault((x, y, match[3]), []).append(owner)
        if owner == "shell":
            counts = units.setdefault(unit, {"logic": 0, "carry": 0, "distributed RAM": 0, "flip-flop": 0, "EBR": 0})
            counts[kind] += 1

    # A flop beside a shell flop must share its slice's clock, set/reset and enable
    beside_shell = sum(1 for owners in slices.values() if owners == ["shell"])
    rows = []
    for bel_type, label in SITE_TYPES.items():
        shell = used.get(("shell", bel_type), 0)
        engine = used.get(("engine", bel_type), 0)
        free = sites[bel_type] - shell - engine
        if free < 0:
            raise ReportError(f"{run}: {shell + engine} {label} cells in {region}, which has {sites[bel_type]} sites")
        rows.append((label, sites[bel_type], shell, engine, free))
    return {"rows": rows, "kinds": kinds, "units": units, "beside_shell": beside_shell,
            "rectangles": rectangles, "outside": outside}


def main():
    parser = argparse.ArgumentParser(description="Sites of one floorplan region held by the shell, used by the "
                                                 "variant's engine and free, from routed place and route folders.")
    parser.add_argument("runs", nargs="+", help="place and route folders with routed.json and floorplan.json")
    parser.add_argument("--region", default="lookup")
    parser.add_argument("--census", default=str(ROOT / "build" / "site_census.json"),
                        help="site counts of every region, from flow/site_census.py (default %(default)s)")
    parser.add_argument("--out", help="also write the report to this file in each run folder")
    arguments = parser.parse_args()

    census_path = pathlib.Path(arguments.census)
    try:
        census = load(census_path)
    except ReportError as error:
        print(f"region report FAIL: site census: {error}")
        sys.exit(1)

    failed = 0
    for run in arguments.runs:
        try:
            result = occupancy(run, arguments.region, census_path, census)
        except ReportError as error:
            print(f"region report FAIL {run}: {error}")
            failed += 1
            continue
        lines = [f"Region {arguments.region} of {run}, tiles "
                 + "; ".join(f"{x0}, {y0} to {x1}, {y1}" for x0, y0, x1, y1 in result["rectangles"]),
                 f"  {'Site':<10} {'Sites':>6} {'Shell':>6} {'Engine':>7} {'Free':>6} {'Free %':>7}"]
        for label, total, shell, engine, free in result["rows"]:
            lines.append(f"  {label:<10} {total:>6} {shell:>6} {engine:>7} {free:>6} {100 * free / total:>6.1f}%")
        lines.append("  Cells by kind " + ", ".join(f"{owner} {kind} {count}"
                                                   for (owner, kind), count in sorted(result["kinds"].items())))
        for unit, counts in sorted(result["units"].items()):
            lines.append(f"  Shell unit {unit}: " + ", ".join(f"{kind} {count}" for kind, count in counts.items() if count))
        lines.append(f"  Free flip-flop sites beside a shell flip-flop in the same slice: {result['beside_shell']}")
        lines.append("  Engine cells outside the region: "
                     + (", ".join(f"{label} {count}" for label, count in sorted(result["outside"].items())) or "none"))
        print("\n".join(lines))
        if arguments.out:
            (pathlib.Path(run) / arguments.out).write_text("\n".join(lines) + "\n")
    if failed:
        print(f"region report FAIL: {failed} of {len(arguments.runs)} runs unreadable")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
