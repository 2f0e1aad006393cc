#!/bin/sh
# Usage: flow/pnr_free.sh <synth dir> <out dir> <seed>
set -eu
synth=$1
out=$2
seed=$3
mkdir -p "$out"

# Every cell is placed freely, without regions or the shell lock, to measure each variant's
# timing apart from the floorplan. Paths between clocks are bounded by flow/crossings.py.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$synth/enping.json" --lpf constraints/enping.lpf \
  --placer static --seed "$seed" --ignore-rel-clk \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/enping.config" \
  --log "$out/nextpnr.log"
