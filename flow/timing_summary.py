#!/usr/bin/env python3
"""Print Fmax per clock, utilization and the worst paths from a nextpnr --report JSON."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--require-met", action="store_true",
                        help="exit non-zero unless every clock meets its constraint")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"{args.report}: no readable report ({error})")
    fmax = report.get("fmax")
    utilization = report.get("utilization")
    if not fmax or not utilization:
        sys.exit(f"{args.report}: fmax or utilization section missing")

    failing = []
    print("clock                                   target MHz  achieved MHz  slack ns")
    for clock, figures in sorted(fmax.items()):
        target = figures["constraint"]
        achieved = figures["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        print(f"{clock:40s} {target:10.2f}  {achieved:12.2f}  {slack:8.2f}")
        if achieved < target:
            failing.append(clock)

    print("\nresource          used  available")
    for resource in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
        if resource in utilization:
            used = utilization[resource]["used"]
            print(f"{resource:15s} {used:6d}  {utilization[resource]['available']:9d}")

    # WORST PATHS
    # nextpnr lists one path per clock pair in name order, so the same-clock ones are ranked by slack.
    ranked = []
    for path in report.get("critical_paths", []):
        clock = path.get("to", "").removeprefix("posedge ").removeprefix("negedge ")
        steps = path.get("path", [])
        if not steps or path.get("from") != path.get("to") or clock not in fmax:
            continue
        total = sum(step.get("delay", 0.0) for step in steps)
        routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
        ranked.append((1000.0 / fmax[clock]["constraint"] - total, clock, total, routing, steps))
    for slack, clock, total, routing, steps in sorted(ranked, key=lambda item: item[0])[: args.paths]:
        print(f"\n{clock}: {total:.2f} ns ({routing:.2f} ns routing), slack {slack:.2f} ns, {len(steps)} steps")
        print(f"  from {steps[0]['from']['cell']} {tuple(steps[0]['from']['loc'])}")
        print(f"  to   {steps[-1]['to']['cell']} {tuple(steps[-1]['to']['loc'])}")

    if args.require_met and failing:
        sys.exit("clocks failing: " + ", ".join(failing))


if __name__ == "__main__":
    main()
