#!/bin/sh
# Usage: tb/unit/cdc/run.sh [--hold] [--metastable] [seed]
# --hold sets HOLD_POINTERS. With --metastable every case runs with the
# synchronizer model on, and the outcome is judged against tests/known_misses.txt.
set -u
cd "$(dirname "$0")/../../.."
hold=0
metastable=0
suffix=
if [ "${1:-}" = --hold ]; then hold=1; suffix=_hold; shift; fi
if [ "${1:-}" = --metastable ]; then metastable=1; suffix=${suffix}_metastable; shift; fi
seed=${1:-1}
out=${CDC_OUT:-build/cdc/unit$suffix}_s$seed
rtl=${CDC_RTL:-rtl/common/cdc_fifo.sv}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# LINT
# The metastability model of sync_bits is built only here, so it is linted here.
for setting in 0 1; do
  if ! verilator --lint-only -Wall -DSYNC_METASTABLE -GHOLD_POINTERS=$setting --top-module cdc_fifo \
      rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/common/cdc_fifo.sv > "$out/lint_$setting.log" 2>&1; then
    head -n 20 "$out/lint_$setting.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# BUILD
rm -f "$out/obj/tb_cdc_fifo"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 3 --top-module tb_cdc_fifo \
    -Mdir "$out/obj" -o tb_cdc_fifo -DSYNC_METASTABLE -GHOLD_POINTERS=$hold \
    rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/common/reset_sync.sv "$rtl" \
    tb/unit/cdc/tb_cdc_fifo.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# CASES
# name, write and read clock periods in ps
cases="cdc_fast_to_slow:8000:10667 cdc_slow_to_fast:10667:8000 cdc_same_rate:8000:8004"
plusargs=$([ $metastable = 1 ] && echo +metastable=50)
for entry in $cases; do
  name=${entry%%:*}$suffix
  periods=${entry#*:}
  timeout 1200 "$out/obj/tb_cdc_fifo" +name="$name" +seed="$seed" +wr_period="${periods%:*}" \
    +rd_period="${periods#*:}" +resets="${CDC_RESETS:-10000}" $plusargs +metastable_seed="$seed" ${CDC_PLUSARGS:-} \
    > "$out/$name.log" 2>&1 &
done
wait

# RESULTS
# A case passes only on its own pass line with no error line in its log. A case
# that did not finish, or failed by anything but wrong reads, is also reported
# on its own line, so that a listed miss cannot hide it.
: > "$out/problems.log"
for entry in $cases; do
  name=${entry%%:*}$suffix
  grep -E "^$name: " "$out/$name.log"
  grep -m 3 -E "^(ERROR|%Error)" "$out/$name.log" | sed 's/^/  /'
  if grep -q -x "PASS $name unit" "$out/$name.log" && ! grep -q -E "^(ERROR|%Error)" "$out/$name.log"; then
    echo "PASS $name unit"
  else
    echo "FAIL $name unit"
  fi
  counts=$(sed -n -E "s/^$name: ([0-9]+) wrong reads, ([0-9]+) errors in all$/\1 \2/p" "$out/$name.log")
  if [ -z "$counts" ]; then
    echo "ERROR $name did not finish, see $out/$name.log" >> "$out/problems.log"
  elif [ "${counts% *}" != "${counts#* }" ]; then
    echo "ERROR $name failed by more than wrong reads, see $out/$name.log" >> "$out/problems.log"
  fi
done > "$out/cases.log"
passed=$(grep -c "^PASS " "$out/cases.log")
failed=$(grep -c "^FAIL " "$out/cases.log")
echo "$passed passed, $failed failed" >> "$out/cases.log"

if [ $metastable = 0 ]; then
  cat "$out/cases.log" "$out/problems.log"
  [ "$failed" -eq 0 ]
  exit
fi

# The failures are expected here, so only the judgement against the list is printed.
sed -E 's/^(PASS|FAIL) /case \1 /' "$out/cases.log" | grep -v -E "^[0-9]+ passed"
cat "$out/problems.log"
python3 flow/known_misses.py "$out/cases.log" && [ ! -s "$out/problems.log" ]
