#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# nextpnr prints the hold count only when it is non-zero, so a clean result is
# accepted only from a log that reached the post-route timing report.
ROUTED = re.compile(r"^Info: Routing complete\.", re.M)
FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock ", re.M)
NO_FMAX = re.compile(r"^Info: No Fmax available", re.M)
HISTOGRAM = re.compile(r"^Info: Slack histogram:", re.M)
FINISHED = re.compile(r"^Info: Program finished normally\.", re.M)
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:path|clock) '([^']*)'(?: -> '([^']*)')?", re.M)


class LogError(Exception):
    pass


def hold_result(log_path):
    """Return (violation count, list of clock pairs) or raise LogError."""
    try:
        text = pathlib.Path(log_path).read_text(errors="replace")
    except OSError as error:
        raise LogError(f"{log_path}: no readable log ({error.strerror})")

    routed = list(ROUTED.finditer(text))
    if not routed:
        raise LogError(f"{log_path}: routing never completed")
    final = text[routed[-1].end():]
    if not (FMAX.search(final) or NO_FMAX.search(final)):
        raise LogError(f"{log_path}: no post-route timing section")
    if not HISTOGRAM.search(final) and not NO_FMAX.search(final):
        raise LogError(f"{log_path}: post-route timing section ends early")
    if not FINISHED.search(final):
        raise LogError(f"{log_path}: nextpnr did not finish")

    for line in final.splitlines():
        if "Hold/min" in line and not (HOLD_COUNT.match(line) or HOLD_PATH.match(line)):
            raise LogError(f"{log_path}: unparsed hold line: {line.strip()}")
    counts = [int(match.group(1)) for match in HOLD_COUNT.finditer(final)]
    paths = [(match.group(1), match.group(2) or match.group(1)) for match in HOLD_PATH.finditer(final)]
    if len(counts) > 1:
        raise LogError(f"{log_path}: more than one hold summary after routing")
    count = counts[0] if counts else 0
    if paths and not count:
        raise LogError(f"{log_path}: hold paths listed without a count")
    if count and not paths:
        raise LogError(f"{log_path}: hold count {count} without its paths")
    return count, paths


def run_log(run):
    path = pathlib.Path(run)
    return path / "nextpnr.log" if path.is_dir() else path


def main():
    parser = argparse.ArgumentParser(description="Hold result of routed nextpnr-ecp5 runs")
    parser.add_argument("runs", nargs="+", help="run folders holding nextpnr.log, or log files")
    args = parser.parse_args()

    failed = 0
    for run in args.runs:
        try:
            count, paths = hold_result(run_log(run))
        except LogError as error:
            print(f"{run}: hold UNKNOWN, {error}")
            failed += 1
            continue
        if count:
            failed += 1
            pairs = sorted(set(paths))
            print(f"{run}: hold FAIL, {count} violation(s), "
                  + ", ".join(f"{launch} -> {capture}" for launch, capture in pairs))
        else:
            print(f"{run}: hold pass, 0 violations after routing")
    if failed:
        sys.exit(f"hold: {failed} of {len(args.runs)} run(s) failed or could not be read")


if __name__ == "__main__":
    main()
