#!/bin/sh
# Usage: flow/pnr.sh <synth dir> <out dir> <seed> <pack | shell | locked | unit> [shell unit]
#   shell   every cell is placed inside its region and the lock of the whole shell is written
#   locked  every shell cell is bound from constraints/shell_lock and only the rest is placed
#   unit    shell units are placed again with the rest of the shell locked, and their locks written
set -eu
synth=$1
out=$2
seed=$3
mode=$4
unit=${5:-}   # one shell unit, or several separated by spaces
mkdir -p "$out"

if [ "$mode" = pack ]; then
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/enping.json" --lpf constraints/enping.lpf \
    --pack-only --log "$out/nextpnr.log"
  exit 0
fi

export FLOORPLAN_OUT="$out"
case "$mode" in
  shell)
    export LOCK_OUT="$out/lock" ;;
  locked)
    export FLOORPLAN_LOCK=constraints/shell_lock ;;
  unit)
    export FLOORPLAN_LOCK=constraints/shell_lock FLOORPLAN_FREE="$unit" LOCK_OUT="$out/lock" LOCK_UNITS="$unit" ;;
  *)
    echo "pnr.sh: unknown mode $mode" >&2
    exit 2 ;;
esac
rm -rf "$out/lock"

pre_place=flow/floorplan.py
if [ "$mode" = unit ]; then pre_place=flow/floorplan_units.py; fi

# Paths between different clocks are left out with --ignore-rel-clk because the LPF
# cannot declare them false. Every crossing goes through cdc_fifo or sync_bits.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$synth/enping.json" --lpf constraints/enping.lpf \
  --pre-place "$pre_place" --pre-route flow/floorplan_check.py \
  --placer static --seed "$seed" --ignore-rel-clk \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/enping.config" \
  --log "$out/nextpnr.log"
