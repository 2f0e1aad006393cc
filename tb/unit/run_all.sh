#!/usr/bin/env bash
# Usage: tb/unit/run_all.sh [seed]...
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
seeds=${*:-1 2 3}
out=build/unit_tests
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# TOOLS
for tool in verilator iverilog vvp yosys python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL unit tests: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# RESULTS
# A step passes only with exit status 0, its closing line and no failure line in its output.
passed=0
failed=0

step() {
  local name=$1 closing=$2 log=$out/$1.log started=$SECONDS status
  shift 2
  "$@" > "$log" 2>&1
  status=$?
  local elapsed="($((SECONDS - started)) s)"
  if [ $status -ne 0 ]; then
    echo "FAIL $name $elapsed: exit status $status, see $log"
  elif grep -q -E "^(FAIL|ERROR|%Error)" "$log"; then
    echo "FAIL $name $elapsed: $(grep -m 1 -E "^(FAIL|ERROR|%Error)" "$log")"
    status=1
  elif ! grep -q -x -E "$closing" "$log"; then
    echo "FAIL $name $elapsed: no line '$closing', see $log"
    status=1
  else
    echo "PASS $name $elapsed"
  fi
  if [ $status -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Every folder under tb/unit must be run here.
known="egress host ingress lookup mac sram"
for folder in tb/unit/*/; do
  unit=$(basename "$folder")
  case " $known " in
    *" $unit "*) ;;
    *) echo "FAIL $unit: tb/unit/$unit has no step here"; failed=$((failed + 1)) ;;
  esac
done

# SEED-INDEPENDENT CHECKS
step egress_lint "- V e r i l a t i o n   R e p o r t: .*" make --no-print-directory -C tb/unit/egress lint
step egress_ready "ready_check: all [0-9]+ bits come straight from a flip-flop" make --no-print-directory -C tb/unit/egress ready
step host_variant "PASS variant_check" sh tb/unit/host/variant_check.sh

# TESTBENCHES
for seed in $seeds; do
  step "egress_s$seed" "egress_tb: all checks passed" make --no-print-directory -C tb/unit/egress test SEED="$seed"
  step "host_s$seed" "PASS tb_host_block" sh tb/unit/host/run.sh "$seed"
  step "ingress_s$seed" "[1-9][0-9]* passed, 0 failed" env SEED="$seed" sh tb/unit/ingress/run.sh
  step "lookup_s$seed" "[1-9][0-9]* passed, 0 failed" sh tb/unit/lookup/run.sh "$seed"
  step "mac_s$seed" "[1-9][0-9]* passed, 0 failed" env SEED="$seed" sh tb/unit/mac/run.sh
  step "sram_s$seed" "PASS check_ready_cones" sh tb/unit/sram/run.sh "$seed"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
