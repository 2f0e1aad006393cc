#!/bin/sh
# Usage: tb/unit/egress/run.sh [seed]
# Every test of the egress testbench is judged against tests/known_misses.txt.
set -u
cd "$(dirname "$0")/../../.."
seed=${1:-1}
out=build/egress
mkdir -p "$out"
make --no-print-directory -C tb/unit/egress test SEED="$seed" > "$out/test_s$seed.log" 2>&1
python3 flow/known_misses.py "$out/test_s$seed.log"
