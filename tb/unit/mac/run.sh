#!/bin/sh
# Usage: tb/unit/mac/run.sh [test ...]
# MAC_RTL=<folder> tests another copy of rtl/mac, MAC_OUT=<folder> moves the build, SEED=<n> seeds
# the simulations.
set -u
cd "$(dirname "$0")/../../.."
mac=${MAC_RTL:-rtl/mac}
out=${MAC_OUT:-build/mac/unit}
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/common/mpls_pkg.sv $mac/mac_crc_pkg.sv rtl/common/sync_bits.sv rtl/common/gray_check.sv rtl/common/reset_sync.sv
  rtl/common/cdc_fifo.sv $mac/ddr_in.sv $mac/ddr_out.sv $mac/rgmii_rx.sv $mac/rgmii_tx.sv
  $mac/mac_rx.sv $mac/mac_rx_stream.sv $mac/mac_tx.sv $mac/clock_monitor.sv $mac/mac_port.sv"
tests=${*:-"lint synth frames fifo_full transmit underrun resets clock_stop clocks clocks_full"}
seed=${SEED:+"+verilator+seed+$SEED"}
passed=0
failed=0

report() {
  if [ "$2" = 0 ]; then echo "PASS $1"; passed=$((passed + 1)); else echo "FAIL $1"; failed=$((failed + 1)); fi
}

build() {
  name=$1
  shift
  [ -x "$out/$name/tb" ] && return 0
  verilator --binary --timing -O2 -Wno-fatal --timescale 1ns/1ps --top-module tb_mac_port "$@" \
    -Mdir "$out/$name" -o tb $sources tb/unit/mac/tb_mac_port.sv > "$out/$name.build.log" 2>&1
}

simulate() {
  test=$1
  config=$2
  log=$out/$3.log
  shift 3
  "$out/$config/tb" +test="$test" $seed "$@" > "$log" 2>&1
  grep -q "^PASS $test\$" "$log" && ! grep -q "^FAIL" "$log"
}

rm -rf "$out/short" "$out/full"
for test in $tests; do
  case $test in
    lint)
      verilator --lint-only -Wall --top-module mac_port tb/unit/mac/lint.vlt $sources > "$out/lint.log" 2>&1
      report lint $? ;;
    synth)
      yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $(echo $sources) --top mac_port;
        synth_ecp5 -top mac_port -nowidelut" > /dev/null 2>&1
      report synth $? ;;
    clocks_full)
      build full && simulate clocks full clocks_full
      report clocks_full $? ;;
    underrun)
      # The DUT flags the underrun with $error, which must be the only error and appear exactly once
      build short -GCLOCK_WINDOW=256 -GCLOCK_TOLERANCE=5 -GCLOCK_GOOD_WINDOWS=4 \
        && simulate underrun short underrun +verilator+error+limit+2 \
        && [ "$(grep -c 'mac_tx: underrun' "$out/underrun.log")" = 1 ] \
        && [ "$(grep -c '%Error' "$out/underrun.log")" = 1 ]
      report underrun $? ;;
    *)
      build short -GCLOCK_WINDOW=256 -GCLOCK_TOLERANCE=5 -GCLOCK_GOOD_WINDOWS=4 \
        && simulate "$test" short "$test"
      report "$test" $? ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
