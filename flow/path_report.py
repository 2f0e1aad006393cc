#!/usr/bin/env python3
"""Every failing endpoint of one clock in a routed run, grouped by the units its paths join."""

import argparse
import collections
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from crossings import (CLOCK_PINS, TRELLIS_DB, CheckError, clock_domains,  # noqa: E402
                       ensure_sdf, load_netlist, read_sdf, trellis_arcs)
from floorplan import BLOCK_PORT, unit_of  # noqa: E402
from timing_summary import clock_name  # noqa: E402

# Cell types whose outputs may carry no timing arc, so a path simply does not start there
UNTIMED = {"TRELLIS_IO", "DCCA", "EHXPLLL"}
TIMED = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "IOLOGIC", "SIOLOGIC"}
# nextpnr rounds each step to the picosecond, so its figures and ours differ by a few ps at most
AGREEMENT_NS = 0.05
LOG_PATH = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):$")
LOG_STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup|source)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:Source|Net)\s+(\S+)")


def carry_arcs():
    for root in [os.environ.get("TRELLIS_DB", "")] + list(TRELLIS_DB):
        path = pathlib.Path(root) / "ECP5" / "timing" / "speed_8" / "cells.json"
        if root and path.is_file():
            arcs = {(arc["from_pin"], arc["to_pin"]): max(arc["rising"] + arc["falling"]) / 1000.0
                    for arc in json.loads(path.read_text()).get("SCCU2C", []) if arc.get("type") == "IOPath"}
            break
    else:
        raise CheckError("no Trellis speed 8 timing database")
    if ("FCI", "F1") not in arcs or ("FCI", "FCO") not in arcs:
        raise CheckError("Trellis database has no SCCU2C carry arcs")
    return arcs[("FCI", "F1")], arcs[("FCI", "FCO")]


def unit(cell):
    match = BLOCK_PORT.match(cell)
    if match:
        return f"{match[1]}.g_port[{match[2]}]"
    return unit_of(cell)


# REFERENCE PATH
def nextpnr_path(run, clock):
    """End pin and length of nextpnr's critical path for the clock, from report.json and the log."""
    try:
        report = json.loads((run / "report.json").read_text())
        entries = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{run / 'report.json'}: no critical path section ({error})")
    found = None
    for entry in entries:
        launch = entry.get("from", "").split(" ")
        capture = entry.get("to", "").split(" ")
        if len(launch) == 2 and len(capture) == 2 and clock_name(launch[1]) == clock == clock_name(capture[1]):
            steps = entry.get("path", [])
            if not steps or steps[-1].get("type") != "setup":
                raise CheckError(f"{run / 'report.json'}: {clock} path does not end in a setup step")
            end = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
            found = (end, sum(step["delay"] for step in steps), launch[1])
    if found is None:
        raise CheckError(f"{run / 'report.json'}: no critical path for clock {clock}")

    # The log prints the path again after routing, so the last report of the clock counts
    logged, inside = None, False
    with open(run / "nextpnr.log", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = LOG_PATH.match(line)
            if match:
                inside = clock_name(match[1]) == clock
                if inside:
                    logged = None
                continue
            step = LOG_STEP.match(line) if inside else None
            if step and step[1] == "setup":
                cell, _, port = step[4].rpartition(".")
                logged, inside = ((cell, port), float(step[3])), False
    if logged is None:
        raise CheckError(f"{run / 'nextpnr.log'}: no critical path report for clock {clock}")
    return found, logged


# ANALYSIS
def analyse(run, work, clock, period):
    for name in ("routed.json", "report.json", "nextpnr.log"):
        if not (run / name).is_file():
            raise CheckError(f"{run / name} missing")
    cells, names, drivers = load_netlist(run / "routed.json")
    domains, _ = clock_domains(cells, names, drivers)
    if clock not in domains.values():
        raise CheckError(f"clock {clock} not found in {run / 'routed.json'} (clocks: {', '.join(sorted(set(domains.values())))})")
    wires, arcs, checks = read_sdf(ensure_sdf(run, work))
    fallback = trellis_arcs()
    carry_to_f1, carry_through = carry_arcs()

    def in_clock(cell_name, pin):
        bits = cells[cell_name]["connections"].get(pin, [])
        return bool(bits) and isinstance(bits[0], int) and domains.get(bits[0]) == clock

    # Launch points with their clock-to-output delay
    launch = {}
    combinational = collections.defaultdict(list)
    for (instance, output), inputs in arcs.items():
        if instance not in cells:
            raise CheckError(f"SDF instance {instance} is not in routed.json")
        kind = cells[instance]["type"]
        for source, delay in inputs:
            if source in CLOCK_PINS.get(kind, ()):
                if in_clock(instance, source):
                    launch[(instance, output)] = max(delay, launch.get((instance, output), 0.0))
            elif kind != "DCCA":
                # The SDF gives each half of a CCU2C the carry arcs of the whole cell. nextpnr
                # charges FCI to FCO once, in the lower half, and times F1 from the point between
                # the halves, so the upper half is corrected to agree with its critical path.
                if source == "FCI" and instance.endswith("$CCU2_COMB1"):
                    delay = 0.0 if output == "FCO" else carry_to_f1 - carry_through
                combinational[(instance, output)].append((source, delay))
    # The SDF leaves out the distributed RAM read from the write clock and the I/O register outputs
    write_through = set()
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM" and in_clock(cell_name, "WCK"):
            for output in ("F", "OFX"):
                if cell["connections"].get(output) and (cell_name, output) not in launch:
                    launch[(cell_name, output)] = fallback["DPRAM"]
                    write_through.add((cell_name, output))
        elif kind in ("IOLOGIC", "SIOLOGIC") and in_clock(cell_name, "CLK"):
            for output, bits in cell["connections"].items():
                if output.startswith("RXDATA") and bits:
                    launch.setdefault((cell_name, output), fallback["IOLOGIC"])

    # Every routed input of a timed cell must feed an arc or end a path, so no endpoint is lost.
    # Pad inputs of I/O registers are not clocked paths, and a carry feed half with no load has no arcs.
    arc_inputs = {(instance, source) for (instance, _), inputs in arcs.items() for source, _ in inputs}
    loaded = {source[0] for source, _ in wires.values()}
    for sink in wires:
        kind = cells[sink[0]]["type"]
        if (kind in TIMED and sink not in checks and sink not in arc_inputs and sink[0] in loaded
                and sink[1] not in CLOCK_PINS.get(kind, ()) and sink[1] != "PADDI"):
            raise CheckError(f"routed input {sink[0]}/{sink[1]} of a {kind} has no timing arc and no setup check")

    def sources(pin):
        if pin in wires:
            source, delay = wires[pin]
            return [(source, delay)]
        return [((pin[0], source), delay) for source, delay in combinational.get(pin, ())]

    def propagate(starts):
        # Worst arrival at every pin, with the pin it came from, in one pass over the timing graph.
        # The walk is iterative because a carry chain is thousands of pins deep.
        arrival, previous, pending = {}, {}, set()
        for root in endpoint_pins:
            stack = [root]
            while stack:
                pin = stack[-1]
                if pin in arrival:
                    stack.pop()
                    continue
                waiting = [source for source, _ in sources(pin) if source not in arrival]
                if waiting:
                    if pin in pending:
                        raise CheckError(f"combinational loop through {pin[0]}/{pin[1]}")
                    pending.add(pin)
                    stack.extend(waiting)
                    continue
                pending.discard(pin)
                stack.pop()
                kind = cells.get(pin[0], {}).get("type")
                if kind is None:
                    raise CheckError(f"{pin[0]} is in the SDF but not in routed.json")
                if kind not in TIMED and kind not in UNTIMED:
                    raise CheckError(f"unknown cell type {kind} at {pin[0]}/{pin[1]}")
                best, came_from = starts.get(pin), None
                for source, delay in sources(pin):
                    if arrival[source] is not None and (best is None or arrival[source] + delay > best):
                        best, came_from = arrival[source] + delay, source
                arrival[pin] = best
                previous[pin] = came_from
        found = [{"pin": pin, "arrival": arrival[pin], "setup": checks[pin][1],
                  "slack": period - arrival[pin] - checks[pin][1]}
                 for pin in endpoint_pins if arrival[pin] is not None]
        if not found:
            raise CheckError(f"no timed endpoint in clock {clock}")
        found.sort(key=lambda item: item["slack"])
        return found, arrival, previous

    endpoint_pins = [pin for pin, (clock_pin, _) in checks.items() if in_clock(pin[0], clock_pin)]
    endpoints, arrival, previous = propagate(launch)
    for endpoint in endpoints:
        endpoint["path"] = trace(endpoint["pin"], previous, arrival, wires)
        endpoint["write_through"] = endpoint["path"][0][1] in write_through
    # nextpnr does not time a distributed RAM from its write clock, so the agreement with its
    # critical path is checked on a second pass without those launch points
    if write_through:
        reference, _, _ = propagate({pin: delay for pin, delay in launch.items() if pin not in write_through})
    else:
        reference = endpoints
    return endpoints, reference


def trace(end, previous, arrival, wires):
    pins = [end]
    while previous.get(pins[-1]) is not None:
        pins.append(previous[pins[-1]])
    pins.reverse()
    steps = [("clk-to-q", pins[0], pins[0], arrival[pins[0]])]
    for source, sink in zip(pins, pins[1:]):
        kind = "routing" if sink in wires else "logic"
        steps.append((kind, source, sink, arrival[sink] - arrival[source]))
    return steps


def summary(endpoint):
    steps = endpoint["path"]
    routing = sum(delay for kind, _, _, delay in steps if kind == "routing")
    # A carry chain counts as one level where it is entered, not one per bit it ripples through
    levels = sum(1 for kind, source, _, _ in steps if kind == "logic" and source[1] != "FCI")
    return {"start": steps[0][1], "levels": levels,
            "routing_share": routing / (endpoint["arrival"] + endpoint["setup"])}


# SELF-CHECK
def self_check(run, clock, reference):
    (report_end, report_total, _), (log_end, log_total) = nextpnr_path(run, clock)
    ours = reference[0]
    total = ours["arrival"] + ours["setup"]
    problems = []
    if abs(report_total - log_total) > AGREEMENT_NS or report_end != log_end:
        problems.append(f"report.json ({report_total:.3f} ns at {'/'.join(report_end)}) and the log "
                        f"({log_total:.3f} ns at {'/'.join(log_end)}) disagree")
    if abs(total - report_total) > AGREEMENT_NS:
        problems.append(f"worst path here is {total:.3f} ns to {'/'.join(ours['pin'])}, "
                        f"nextpnr's is {report_total:.3f} ns to {'/'.join(report_end)}")
    # Another endpoint may tie with nextpnr's, so its own end pin is checked rather than the order
    at_end = next((item for item in reference if item["pin"] == report_end), None)
    if at_end is None:
        problems.append(f"nextpnr's end pin {'/'.join(report_end)} is no timed endpoint here")
    elif abs(at_end["arrival"] + at_end["setup"] - report_total) > AGREEMENT_NS:
        problems.append(f"path to nextpnr's end pin {'/'.join(report_end)} is "
                        f"{at_end['arrival'] + at_end['setup']:.3f} ns here, {report_total:.3f} ns in nextpnr")
    return report_end, report_total, problems


# REPORT
def write_report(out, run, clock, endpoints, reference, period, top, nextpnr, problems):
    report_end, report_total = nextpnr
    failing = [item for item in endpoints if item["slack"] < 0]
    print(f"{run}: clock {clock} at {period:.3f} ns, {len(endpoints)} endpoints timed", file=out)
    print(f"failing endpoints {len(failing)}, total negative slack {sum(item['slack'] for item in failing):.3f} ns, "
          f"worst slack {endpoints[0]['slack']:.3f} ns", file=out)
    print(f"nextpnr critical path {report_total:.3f} ns to {'/'.join(report_end)}, "
          f"worst here {reference[0]['arrival'] + reference[0]['setup']:.3f} ns to {'/'.join(reference[0]['pin'])}",
          file=out)
    written = sum(1 for item in failing if item["write_through"])
    if written:
        print(f"{written} failing endpoint(s) reached from a distributed RAM write clock, which nextpnr does not time",
              file=out)

    groups = collections.defaultdict(list)
    for item in failing:
        info = summary(item)
        item.update(info)
        groups[(unit(info["start"][0]), unit(item["pin"][0]))].append(item["slack"])
    print("\nFailing endpoints by start unit and end unit", file=out)
    print(f"  {'start unit':24s} {'end unit':24s} {'endpoints':>9s} {'worst ns':>9s} {'total ns':>10s}", file=out)
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"  {start:24s} {end:24s} {len(slacks):9d} {min(slacks):9.3f} {sum(slacks):10.3f}", file=out)

    print(f"\nWorst {min(top, len(endpoints))} endpoints", file=out)
    print(f"  {'slack ns':>8s} {'levels':>6s} {'routing':>7s}  start -> end", file=out)
    for item in endpoints[:top]:
        item.update(summary(item))
        print(f"  {item['slack']:8.3f} {item['levels']:6d} {item['routing_share']:7.0%}  "
              f"{'/'.join(item['start'])} -> {'/'.join(item['pin'])}", file=out)

    worst = endpoints[0]
    print(f"\nWorst path, slack {worst['slack']:.3f} ns", file=out)
    print(f"  {'type':8s} {'incr':>6s} {'total':>6s}  pin", file=out)
    total = 0.0
    for kind, _, pin, delay in worst["path"]:
        total += delay
        print(f"  {kind:8s} {delay:6.3f} {total:6.3f}  {'/'.join(pin)}", file=out)
    print(f"  {'setup':8s} {worst['setup']:6.3f} {worst['arrival'] + worst['setup']:6.3f}  {'/'.join(worst['pin'])}",
          file=out)
    for problem in problems:
        print(f"SELF-CHECK FAIL: {problem}", file=out)


def main():
    parser = argparse.ArgumentParser(description="List every failing endpoint of one clock in a routed run")
    parser.add_argument("run", help="run folder with routed.json, report.json and nextpnr.log")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, default=8.0)
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--out", help="write the report to this file as well")
    parser.add_argument("--work", default="build/path_report", help="folder for the SDF")
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    try:
        endpoints, reference = analyse(run, pathlib.Path(args.work) / run.name, args.clock, args.period_ns)
        report_end, report_total, problems = self_check(run, args.clock, reference)
    except (CheckError, OSError, ValueError, KeyError) as error:
        sys.exit(f"{run}: path report UNKNOWN, {error}")
    write_report(sys.stdout, run, args.clock, endpoints, reference, args.period_ns, args.top,
                 (report_end, report_total), problems)
    if args.out:
        with open(args.out, "w") as out:
            write_report(out, run, args.clock, endpoints, reference, args.period_ns, args.top,
                         (report_end, report_total), problems)
    if problems:
        sys.exit(f"{run}: path report FAIL, the worst path does not agree with nextpnr's")


if __name__ == "__main__":
    main()
