#!/bin/sh
# Usage: tb/unit/cdc/run.sh [--metastable] [--rtl-from COMMIT] [seed]
# With --metastable every case runs with the synchronizer model on, and the
# outcome is judged against tests/known_misses.txt (CDC_MISSES names another list).
# --rtl-from takes cdc_fifo from a commit into the build folder (f98bf40 is release 1.1),
# and CDC_RTL names any other copy.
set -u
cd "$(dirname "$0")/../../.."
metastable=0
suffix=
commit=
while [ $# -gt 0 ]; do
  case "$1" in
    --metastable) metastable=1; shift ;;
    --rtl-from) commit=$2; shift 2 ;;
    -*) echo "usage: $0 [--metastable] [--rtl-from COMMIT] [seed]" >&2; exit 2 ;;
    *) break ;;
  esac
done
[ $metastable = 1 ] && suffix=_metastable
seed=${1:-1}
rtl=${CDC_RTL:-rtl/common/cdc_fifo.sv}
out=${CDC_OUT:-build/cdc/unit${commit:+_$commit}$suffix}_s$seed
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

if [ -n "$commit" ]; then
  mkdir -p "$out/rtl"
  rtl=$out/rtl/cdc_fifo.sv
  if ! git show "$commit:rtl/common/cdc_fifo.sv" > "$rtl"; then
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# LINT
# The metastability model of sync_bits is linted here, with the cdc_fifo of the tree
# whatever copy the cases run.
if ! verilator --lint-only -Wall -DSYNC_METASTABLE --top-module cdc_fifo \
    rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/common/cdc_fifo.sv > "$out/lint.log" 2>&1; then
  head -n 20 "$out/lint.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
rm -f "$out/obj/tb_cdc_fifo"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 3 --top-module tb_cdc_fifo \
    -Mdir "$out/obj" -o tb_cdc_fifo -DSYNC_METASTABLE \
    rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/common/reset_sync.sv "$rtl" \
    tb/unit/cdc/tb_cdc_fifo.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# CASES
# name, write and read clock periods in ps, write resets that stop the write clock in percent,
# write clock drift in ppm
cases="cdc_fast_to_slow:8000:10667:0:0 cdc_slow_to_fast:10667:8000:0:0 cdc_same_rate:8000:8004:0:0
       cdc_clock_stop:7999:8000:50:0 cdc_drift:8000:8000:0:20000"
plusargs=$([ $metastable = 1 ] && echo +metastable=50)
for entry in $cases; do
  IFS=: read -r base wr_period rd_period stop_percent drift_ppm <<EOF
$entry
EOF
  name=$base$suffix
  timeout 1200 "$out/obj/tb_cdc_fifo" +name="$name" +seed="$seed" +wr_period="$wr_period" +rd_period="$rd_period" \
    +stop_percent="$stop_percent" +drift_ppm="$drift_ppm" +resets="${CDC_RESETS:-10000}" $plusargs \
    +metastable_seed="$seed" ${CDC_PLUSARGS:-} > "$out/$name.log" 2>&1 &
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

# Any failure is judged against the list, so only the judgement is printed.
sed -E 's/^(PASS|FAIL) /case \1 /' "$out/cases.log" | grep -v -E "^[0-9]+ passed"
cat "$out/problems.log"
python3 flow/known_misses.py --misses "${CDC_MISSES:-tests/known_misses.txt}" "$out/cases.log" && [ ! -s "$out/problems.log" ]
