#!/usr/bin/env python3
"""Judge a testbench log against the listed known misses.

A failure that is not listed fails the stage, and so does a listed miss that
now passes (it must leave the list), a log without its closing count, or a
count that does not match the case lines.
"""

import argparse
import re
import sys

# A top-level case runs in the direct or hashed variant, a unit case in its unit testbench, and a
# flow case is a test of tests/flow.
PLACES = ("direct", "hashed", "unit", "flow")
CASE = re.compile(r"^(PASS|FAIL) (\S+) (" + "|".join(PLACES) + r")\b")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    args = parser.parse_args()

    listed = {}
    for number, line in enumerate(open(args.misses), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[1] not in PLACES:
            sys.exit(f"{args.misses} line {number}: expected '<case> <{'|'.join(PLACES)}> <reason>'")
        listed[(fields[0], fields[1])] = fields[2]

    results = {}
    closing = None
    for line in open(args.log):
        line = line.rstrip("\n")
        match = CASE.match(line)
        if match:
            results[(match[2], match[3])] = match[1]
        match = CLOSING.match(line)
        if match:
            closing = (int(match[1]), int(match[2]))
    if closing is None:
        sys.exit(f"{args.log}: no closing count, the run did not finish")
    if sum(closing) != len(results):
        sys.exit(f"{args.log}: closing count {closing} does not match {len(results)} case lines")

    unlisted = sorted(key for key, outcome in results.items() if outcome == "FAIL" and key not in listed)
    recovered = sorted(key for key, outcome in results.items() if outcome == "PASS" and key in listed)
    misses = sorted(key for key, outcome in results.items() if outcome == "FAIL" and key in listed)
    for case, variant in misses:
        print(f"known miss: {case} {variant}: {listed[(case, variant)]}")
    for case, variant in recovered:
        print(f"listed miss now passes, remove it from {args.misses}: {case} {variant}")
    for case, variant in unlisted:
        print(f"unlisted failure: {case} {variant}")
    passed = sum(outcome == "PASS" for outcome in results.values())
    print(f"cases: {passed} passed, {len(unlisted) + len(recovered)} failed, {len(misses)} known misses")
    sys.exit(1 if unlisted or recovered else 0)


if __name__ == "__main__":
    main()
