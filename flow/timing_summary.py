#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from hold_check import LogError, hold_result  # noqa: E402

# The specification's clock targets in MHz. A report whose constraint is below
# its target fails as well, so a relaxed LPF or PLL setting cannot pass.
TARGETS = {"core_clk": 125.0, "lookup_clk": 93.75, "reg_clk": 50.0}
TARGETS.update({f"rgmii_rxc[{port}]": 125.0 for port in range(8)})
TOLERANCE = 1e-3

LOG_FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", re.M)
LOG_CONSTRAINT = re.compile(r"^Info: (?:constraining clock net '([^']+)' to|Derived frequency constraint of) ([\d.]+) MHz(?: for net (\S+))?", re.M)


class ReportError(Exception):
    pass


# A receive clock is named by its port, whether nextpnr promoted the pad net or the net
# leaves the MAC's own clock buffer.
RX_CLOCK_BUFFER = re.compile(r"^g_port\[(\d)\]\.u_mac\.rx_clk$")


def clock_name(net):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    match = RX_CLOCK_BUFFER.match(name)
    return f"rgmii_rxc[{match[1]}]" if match else name


def match_expected(name, expected):
    for clock in expected:
        if name == clock or name.endswith("." + clock) or name.endswith("/" + clock):
            return clock
    return None


def read_run(run):
    path = pathlib.Path(run)
    report_path = path / "report.json" if path.is_dir() else path
    log_path = report_path.parent / "nextpnr.log"
    try:
        report = json.loads(report_path.read_text())
    except OSError as error:
        raise ReportError(f"no readable report {report_path} ({error.strerror})")
    except ValueError as error:
        raise ReportError(f"{report_path} is not JSON ({error})")
    fmax = report.get("fmax") if isinstance(report, dict) else None
    if not isinstance(fmax, dict) or not fmax:
        raise ReportError(f"{report_path} has no fmax section")
    clocks = {}
    for net, figures in fmax.items():
        try:
            clocks[clock_name(net)] = (float(figures["constraint"]), float(figures["achieved"]))
        except (TypeError, KeyError, ValueError):
            raise ReportError(f"{report_path}: unreadable fmax entry for {net}")

    # The log's own post-route figures must agree with the report.
    try:
        text = log_path.read_text(errors="replace")
    except OSError as error:
        raise ReportError(f"no readable log {log_path} ({error.strerror})")
    final = text[text.rfind("Info: Routing complete."):] if "Info: Routing complete." in text else ""
    for line in final.splitlines():
        if "Max frequency for clock" in line and not LOG_FMAX.match(line):
            raise ReportError(f"{log_path}: unparsed line: {line.strip()}")
    logged = {clock_name(match.group(1)): float(match.group(2)) for match in LOG_FMAX.finditer(final)}
    for clock, (_, achieved) in clocks.items():
        if clock not in logged:
            raise ReportError(f"{log_path} has no post-route figure for {clock}")
        if abs(logged[clock] - achieved) > 0.01:
            raise ReportError(f"{log_path} gives {logged[clock]:.2f} MHz for {clock}, the report {achieved:.2f}")
    if set(logged) - set(clocks):
        raise ReportError(f"{report_path} lacks " + ", ".join(sorted(set(logged) - set(clocks))))
    return clocks, text


def worst_paths(run, count):
    # nextpnr lists one path per clock pair, so the same-clock ones are ranked by slack
    path = pathlib.Path(run)
    report = json.loads((path / "report.json" if path.is_dir() else path).read_text())
    fmax = {clock_name(net): figures for net, figures in report["fmax"].items()}
    ranked = []
    for entry in report.get("critical_paths", []):
        clock = clock_name(entry.get("to", "").removeprefix("posedge ").removeprefix("negedge "))
        steps = entry.get("path", [])
        if not steps or entry.get("from") != entry.get("to") or clock not in fmax:
            continue
        total = sum(step.get("delay", 0.0) for step in steps)
        routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
        ranked.append((1000.0 / fmax[clock]["constraint"] - total, clock, total, routing, steps))
    lines = []
    for slack, clock, total, routing, steps in sorted(ranked, key=lambda item: item[0])[:count]:
        lines.append(f"{clock}: {total:.2f} ns ({routing:.2f} ns routing), slack {slack:.2f} ns, {len(steps)} steps")
        lines.append(f"  from {steps[0]['from']['cell']} {tuple(steps[0]['from']['loc'])}")
        lines.append(f"  to   {steps[-1]['to']['cell']} {tuple(steps[-1]['to']['loc'])}")
    return lines


def constrained_clocks(text):
    names = set()
    for match in LOG_CONSTRAINT.finditer(text):
        names.add(clock_name(match.group(1) or match.group(3)))
    return names


def main():
    parser = argparse.ArgumentParser(description="Per-clock timing and hold of routed runs")
    parser.add_argument("runs", nargs="+", help="run folders with report.json and nextpnr.log")
    parser.add_argument("--clocks",
                        help="'design' for the specification's clocks (the default for run folders), "
                             "'auto' for every clock the log constrains (the default for a report "
                             "file), or a comma-separated list of name=MHz")
    parser.add_argument("--paths", type=int, default=0, help="worst same-clock paths to print per run")
    parser.add_argument("--require-met", action="store_true", help="accepted for older callers, always on")
    args = parser.parse_args()

    rows = []
    failures = []
    worst = []
    for run in args.runs:
        mode = args.clocks or ("auto" if run.endswith(".json") else "design")
        label = pathlib.Path(run).parent.name if run.endswith(".json") else pathlib.Path(run).name
        try:
            clocks, text = read_run(run)
        except ReportError as error:
            failures.append(f"{label}: {error}")
            rows.append((label, "(unreadable)", "", "", "", "", "UNKNOWN"))
            continue

        if mode == "design":
            expected = dict(TARGETS)
        elif mode == "auto":
            expected = {name: None for name in constrained_clocks(text) if name != "clk_ref"}
            if not expected:
                failures.append(f"{label}: the log constrains no clock")
        else:
            expected = {}
            for item in mode.split(","):
                name, _, target = item.partition("=")
                expected[name] = float(target) if target else None

        seen = set()
        for name, (constraint, achieved) in sorted(clocks.items()):
            clock = match_expected(name, expected)
            if clock is None:
                if mode == "design":
                    failures.append(f"{label}: unexpected clock {name}")
                target = constraint
                clock = name
            else:
                seen.add(clock)
                target = expected[clock] if expected[clock] is not None else constraint
            slack = 1000.0 / target - 1000.0 / achieved
            result = "pass"
            if constraint < target * (1 - TOLERANCE):
                result = "FAIL"
                failures.append(f"{label}: {clock} constrained to {constraint:.2f} MHz, below its target {target:.2f}")
            if achieved < target * (1 - 1e-6):
                result = "FAIL"
                failures.append(f"{label}: {clock} reaches {achieved:.2f} MHz against {target:.2f}")
            rows.append((label, clock, f"{target:.2f}", f"{constraint:.2f}", f"{achieved:.2f}", f"{slack:+.2f}", result))
        for clock in sorted(set(expected) - seen):
            failures.append(f"{label}: expected clock {clock} missing from the report")
            rows.append((label, clock, "", "", "", "", "MISSING"))

        try:
            count, paths = hold_result(pathlib.Path(run).parent / "nextpnr.log" if run.endswith(".json")
                                       else pathlib.Path(run) / "nextpnr.log")
            hold = f"{count} violation(s)" if count else "0 violations"
            if count:
                failures.append(f"{label}: {count} hold violation(s)")
        except LogError as error:
            hold = "UNKNOWN"
            failures.append(f"{label}: hold {error}")
        rows.append((label, "hold", "", "", "", "", hold))
        if args.paths:
            worst.append((label, worst_paths(run, args.paths)))

    # One column per run, one row per clock, each cell "achieved MHz slack ns result"
    labels = list(dict.fromkeys(row[0] for row in rows))
    clocks = list(dict.fromkeys(row[1] for row in rows if row[1] not in ("hold", "(unreadable)")))
    targets = {row[1]: row[2] for row in rows if row[2]}
    cells = {}
    for label, clock, _, _, achieved, slack, result in rows:
        cells[(label, clock)] = f"{achieved} {slack} {result}".strip() if achieved else result
    table = [["clock", "target MHz"] + labels]
    for clock in sorted(clocks) + ["hold"]:
        table.append([clock, targets.get(clock, "")] + [cells.get((label, clock), "UNKNOWN") for label in labels])
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    for label, paths in worst:
        for line in paths:
            print(f"{label} {line}")

    if failures:
        print()
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(f"timing: {len(failures)} failure(s) in {len(args.runs)} run(s)")
    print(f"\ntiming: every clock meets its target and no hold violation in {len(args.runs)} run(s)")


if __name__ == "__main__":
    main()
