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

# STEPS
# A step passes only with exit status 0, its closing line and no failure line in its output.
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
  elif ! grep -q -x -E -e "$closing" "$log"; then
    echo "FAIL $name $elapsed: no line '$closing', see $log"
  else
    local misses
    misses=$(sed -n 's/^known miss: \([^:]*\):.*/\1/p' "$log" | paste -s -d ',' - | sed 's/,/, /g')
    echo "PASS $name $elapsed${misses:+, known misses: $misses}"
  fi
}

# Each unit builds in a folder of its own, so the units run side by side and the
# seeds of one unit one after another.
# The plain runs must pass. The runs with the synchronizer model on are judged
# against tests/known_misses.txt, so a listed miss that starts passing fails them.
cdc() {
  step cdc_bad_inputs "[1-9][0-9]* passed, 0 failed" python3 tb/unit/cdc/bad_inputs.py
  for seed in $seeds; do
    step "cdc_s$seed" "[1-9][0-9]* passed, 0 failed" sh tb/unit/cdc/run.sh "$seed"
    step "cdc_metastable_s$seed" "cases: [0-9]+ passed, 0 failed, [0-9]+ known misses" \
      sh tb/unit/cdc/run.sh --metastable "$seed"
  done
}

egress() {
  step egress_lint "- V e r i l a t i o n   R e p o r t: .*" make --no-print-directory -C tb/unit/egress lint
  step egress_ready "ready_check: all [0-9]+ bits come straight from a flip-flop" make --no-print-directory -C tb/unit/egress ready
  for seed in $seeds; do
    step "egress_s$seed" "cases: [0-9]+ passed, 0 failed, [0-9]+ known misses" sh tb/unit/egress/run.sh "$seed"
  done
}

host() {
  step host_variant "PASS variant_check" sh tb/unit/host/variant_check.sh
  for seed in $seeds; do
    step "host_s$seed" "PASS tb_host_block" sh tb/unit/host/run.sh "$seed"
  done
}

ingress() {
  for seed in $seeds; do
    step "ingress_s$seed" "[1-9][0-9]* passed, 0 failed" env SEED="$seed" sh tb/unit/ingress/run.sh
  done
}

lookup() {
  for seed in $seeds; do
    step "lookup_s$seed" "[1-9][0-9]* passed, 0 failed" sh tb/unit/lookup/run.sh "$seed"
  done
}

# The MAC takes longest, so each seed builds in a folder of its own and they run side by side.
mac() {
  for seed in $seeds; do
    step "mac_s$seed" "[1-9][0-9]* passed, 0 failed" env SEED="$seed" MAC_OUT="build/mac/unit_s$seed" \
      sh tb/unit/mac/run.sh > "$out/mac_s$seed.part" &
  done
  wait
  for seed in $seeds; do cat "$out/mac_s$seed.part"; done
}

sram() {
  for seed in $seeds; do
    step "sram_s$seed" "PASS check_ready_cones" sh tb/unit/sram/run.sh "$seed"
  done
}

# RUN
units="cdc egress host ingress lookup mac sram"
for unit in $units; do
  "$unit" > "$out/$unit.result" 2>&1 &
done
wait

# Every folder under tb/unit must have its steps here.
for folder in tb/unit/*/; do
  unit=$(basename "$folder")
  case " $units " in
    *" $unit "*) ;;
    *) echo "FAIL $unit: tb/unit/$unit has no steps in $0" >> "$out/unknown.result" ;;
  esac
done

cat "$out"/*.result
passed=$(cat "$out"/*.result | grep -c "^PASS ")
failed=$(cat "$out"/*.result | grep -c -v "^PASS ")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
