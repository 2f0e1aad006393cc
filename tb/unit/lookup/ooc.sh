#!/bin/sh
# Out-of-context synthesis, placement and timing of lookup_top for one variant.
# Usage: tb/unit/lookup/ooc.sh <0|1> [seed]
set -eu
cd "$(dirname "$0")/../../.."
hashed=$1
seed=${2:-1}
out=build/lookup/ooc_h${hashed}_s$seed
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv rtl/lookup/lookup_pkg.sv
  rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/cdc_fifo.sv rtl/lookup/lookup_hash.sv rtl/lookup/lookup_engine.sv
  rtl/lookup/lookup_top.sv"

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS -G HASHED=$hashed $(echo $sources) --top lookup_top;
  synth_ecp5 -top lookup_top -nowidelut -json $out/lookup.json; tee -q -o $out/utilization.txt stat"

# A third above the system clocks: lookup_clk 93.75 -> 125 MHz, core_clk 125 -> 166 MHz
cat > "$out/clocks.py" <<PY
ctx.addClock("lookup_clk", 125)
ctx.addClock("core_clk", 166)
PY

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --seed "$seed" --json "$out/lookup.json" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log"

grep -E "Max frequency for clock|Info: Max delay" "$out/nextpnr.log"
