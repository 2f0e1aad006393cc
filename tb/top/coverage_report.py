#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file, per file, with the lines never hit."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def read_info(path):
    """Hit count per (file, line) from an lcov info file."""
    counts = collections.defaultdict(dict)
    current = None
    for line in open(path):
        line = line.strip()
        if line.startswith("SF:"):
            current = pathlib.Path(line[3:]).resolve()
        elif line.startswith("DA:"):
            number, hits = line[3:].split(",")[:2]
            lines = counts[current]
            lines[int(number)] = lines.get(int(number), 0) + int(hits)
        elif line == "end_of_record":
            current = None
        elif line and not re.match(r"^(TN|FN|FNDA|FNF|FNH|LF|LH|BRDA|BRF|BRH):", line):
            sys.exit(f"{path}: cannot parse line: {line}")
    return counts


def groups(numbers):
    """Runs of uncovered lines, allowing gaps of lines that carry no coverage point."""
    runs = []
    for number in sorted(numbers):
        if runs and number - runs[-1][1] <= 3:
            runs[-1][1] = number
            runs[-1][2] += 1
        else:
            runs.append([number, number, 1])
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov info file written by verilator_coverage --write-info")
    parser.add_argument("--minimum", type=float, default=90.0, help="required percentage of RTL lines")
    parser.add_argument("--uncovered", type=pathlib.Path, help="write every uncovered RTL line here")
    args = parser.parse_args()

    # RTL FILES
    tracked = subprocess.run(["git", "ls-files", "rtl"], cwd=ROOT, capture_output=True, text=True).stdout.split()
    rtl = sorted(ROOT / name for name in tracked if name.endswith(".sv"))
    if not rtl:
        sys.exit("no RTL files found")
    counts = read_info(args.info)

    # PER FILE
    total_lines = total_hit = 0
    missing = []
    uncovered = []
    print(f"{'file':44s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
    for path in rtl:
        lines = counts.get(path.resolve())
        name = path.relative_to(ROOT).as_posix()
        if not lines:
            # Verilator counts procedural lines of modules only, so packages and files of
            # continuous assignments and instances carry no point
            if not name.endswith("_pkg.sv") and re.search(r"^\s*(always\w*|initial|function|task)\b",
                                                          path.read_text(), re.MULTILINE):
                missing.append(name)
            else:
                print(f"{name:44s} {'-':>6s} {'-':>6s}  no procedural line")
            continue
        hit = sum(1 for value in lines.values() if value > 0)
        total_lines += len(lines)
        total_hit += hit
        print(f"{name:44s} {len(lines):6d} {hit:6d} {100.0 * hit / len(lines):6.1f}%")
        source = path.read_text().splitlines()
        for first, last, count in groups(n for n, value in lines.items() if value == 0):
            uncovered.append((count, name, first, last, source[first - 1].strip()))

    if total_lines == 0:
        sys.exit("no RTL line carries a coverage point: the coverage run did not reach the RTL")
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':44s} {total_lines:6d} {total_hit:6d} {percent:6.1f}%")

    # UNCOVERED
    uncovered.sort(key=lambda group: (-group[0], group[1], group[2]))
    print("\nlargest uncovered groups (lines without a hit, first line shown)")
    for count, name, first, last, text in uncovered[:25]:
        print(f"  {count:3d}  {name}:{first}-{last}  {text[:70]}")
    if args.uncovered:
        with open(args.uncovered, "w") as handle:
            for count, name, first, last, text in sorted(uncovered, key=lambda group: (group[1], group[2])):
                handle.write(f"{name}:{first}-{last} {count} {text}\n")

    status = 0
    for name in missing:
        print(f"no coverage data for {name}")
        status = 1
    if percent < args.minimum:
        print(f"line coverage {percent:.1f}% is below {args.minimum:.1f}%")
        status = 1
    else:
        print(f"line coverage {percent:.1f}%, at least {args.minimum:.1f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
