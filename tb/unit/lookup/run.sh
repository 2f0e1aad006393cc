#!/bin/sh
# Lint, Yosys read and unit simulation of lookup_top, both variants.
# Usage: tb/unit/lookup/run.sh [seed]
set -u
cd "$(dirname "$0")/../../.."
seed=${1:-1}
out=build/lookup/unit
mkdir -p "$out"
export TMPDIR=/tmp

rtl="rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv rtl/lookup/lookup_pkg.sv
  rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv rtl/lookup/lookup_hash.sv rtl/lookup/lookup_engine.sv
  rtl/lookup/lookup_top.sv"
passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "PASS $1"
  else failed=$((failed + 1)); echo "FAIL $1"; fi
}

python3 tb/unit/lookup/hash_vectors.py "$out/hash_vectors.txt"
result "hash vectors from the model" $?

for hashed in 0 1; do
  # Warnings raised inside the shared packages are reported but not counted here
  verilator --lint-only -Wall -GHASHED=$hashed $rtl --top-module lookup_top > "$out/lint_h$hashed.log" 2>&1
  grep -E "^%(Warning|Error)" "$out/lint_h$hashed.log" | grep -v -E "rtl/common/mpls(_hash)?_pkg.sv|Exiting due to" > "$out/lint_h$hashed.own"
  own=$(wc -l < "$out/lint_h$hashed.own")
  shared=$(grep -c -E "^%Warning.*rtl/common/mpls(_hash)?_pkg.sv" "$out/lint_h$hashed.log")
  echo "lint HASHED=$hashed: $own in lookup files, $shared in shared packages"
  cat "$out/lint_h$hashed.own"
  [ "$own" -eq 0 ]
  result "verilator lint HASHED=$hashed" $?

  rm -f "$out/lookup_h$hashed.json"
  yosys -q -l "$out/yosys_h$hashed.log" -p "read_slang -D SYNTHESIS -G HASHED=$hashed $(echo $rtl) --top lookup_top;
    synth_ecp5 -top lookup_top -nowidelut -json $out/lookup_h$hashed.json" > /dev/null 2>&1
  result "yosys synth_ecp5 HASHED=$hashed" $?

  # lk_ready must be the Q output of one flip-flop in the netlist
  yosys -q -l "$out/ready_h$hashed.log" -p "read_json $out/lookup_h$hashed.json;
    select -assert-count 1 w:lk_ready %ci1:+[Q] t:TRELLIS_FF %i" > /dev/null 2>&1
  result "lk_ready driven by a flip-flop HASHED=$hashed" $?
done

for hashed in 0 1; do
  rm -f "$out/obj_h$hashed/tb_lookup"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 -GHASHED=$hashed \
    --top-module tb_lookup -Mdir "$out/obj_h$hashed" -o tb_lookup \
    $rtl tb/unit/lookup/tb_lookup.sv > "$out/build_h$hashed.log" 2>&1 &
done
wait
for hashed in 0 1; do
  if [ -x "$out/obj_h$hashed/tb_lookup" ]; then
    timeout 1200 "$out/obj_h$hashed/tb_lookup" +seed=$seed +vectors="$out/hash_vectors.txt" > "$out/sim_h$hashed.log" 2>&1
    status=$?
    tail -n 14 "$out/sim_h$hashed.log"
    grep -q -E "^0 passed|[1-9][0-9]* failed" "$out/sim_h$hashed.log" && status=1
    grep -q -E "^[0-9]+ passed, 0 failed$" "$out/sim_h$hashed.log" || status=1
    grep -q -E "%Error|ERROR" "$out/sim_h$hashed.log" && status=1
  else
    tail -n 20 "$out/build_h$hashed.log"
    status=1
  fi
  result "simulation HASHED=$hashed seed=$seed" $status
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
