#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/ingress/tb}
mkdir -p "$out"

unit=${RTL_DIR:-$root/rtl/ingress}
rtl="$root/rtl/common/mpls_pkg.sv $unit/ingress_pkg.sv $unit/ingress_fifo.sv $root/rtl/common/ebr_ram.sv $unit/ingress_parser.sv
  $unit/ingress_release.sv $unit/ingress_compact.sv $unit/ingress_events.sv $unit/ingress_port.sv $unit/ingress_bus.sv $unit/ingress_block.sv"

verilator --binary --timing -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style --top-module tb_ingress \
  -Mdir "$out/obj" -o tb_ingress $rtl "$here/tb_ingress.sv" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

tests=${TESTS:-parse roles order drops fragment overflow sweep reset commit_reset bus_held bus_65 bus_1529 bus_1533 bus_wait entropy entropy_burst}
for test in $tests; do
  "$out/obj/tb_ingress" +test="$test" +seed="${SEED:-1}" > "$out/$test.log" 2>&1 &
done
wait

passed=0
failed=0
for test in $tests; do
  grep -E "^(sweep|bus|reset|overflow|commit reset)[ :]" "$out/$test.log"
  # Verilator stops at an $error of the design's checks with a line "[time] %Error: ...",
  # and such a line fails the test even if a pass line follows it.
  if grep -q "%Error" "$out/$test.log"; then
    failed=$((failed + 1))
    grep -E "^(ERROR|FAIL)|%Error" "$out/$test.log" | head -10
    echo "FAIL $test (error line)" >&2
  elif grep -q "^PASS $test" "$out/$test.log"; then
    passed=$((passed + 1))
    grep "^PASS" "$out/$test.log"
  else
    failed=$((failed + 1))
    grep -E "^(ERROR|FAIL)" "$out/$test.log" | head -10
    echo "FAIL $test (no pass line)" >&2
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
