#!/usr/bin/env bash
# Usage: tb/top/coverage.sh CASE_FOLDER...
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/coverage
rm -rf "$out" build/tb_{direct,hashed}{,_metastable}_coverage/cases
mkdir -p "$out"

# CASES WITH COUNTERS
tb/top/run_cases.sh --coverage --variant both --jobs "${JOBS:-8}" "$@" 2>&1 | tee "$out/cases.log"
python3 flow/known_misses.py "$out/cases.log" || status=1

# MERGE BOTH VARIANTS
mapfile -t data < <(ls build/tb_{direct,hashed}{,_metastable}_coverage/cases/*.dat 2>/dev/null)
if [ ${#data[@]} -eq 0 ]; then
  echo "no coverage data written"
  exit 1
fi
echo "merging ${#data[@]} coverage files"
verilator_coverage --write "$out/merged.dat" "${data[@]}" || exit 1
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" || exit 1
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > /dev/null || exit 1

# REPORT
python3 tb/top/coverage_report.py "$out/merged.info" --uncovered "$out/uncovered.txt" | tee "$out/report.txt"
[ "${PIPESTATUS[0]}" = 0 ] || status=1
exit ${status:-0}
