#!/bin/sh
# Usage: flow/pnr.sh <synth dir> <out dir> <seed> [pack]
set -eu
synth=$1
out=$2
seed=$3
mode=${4:-full}
mkdir -p "$out"

# Paths between different clocks are left out with --ignore-rel-clk because the LPF
# cannot declare them false. Every crossing goes through cdc_fifo or sync_bits.
if [ "$mode" = pack ]; then
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/enping.json" --lpf constraints/enping.lpf \
    --pack-only --log "$out/nextpnr.log"
  exit 0
fi

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$synth/enping.json" --lpf constraints/enping.lpf \
  --placer static --seed "$seed" --ignore-rel-clk \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/enping.config" \
  --log "$out/nextpnr.log"
