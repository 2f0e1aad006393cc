#!/bin/sh
# Usage: tb/unit/mac/ooc.sh [seed]
set -eu
cd "$(dirname "$0")/../../.."
seed=${1:-1}
out=build/mac/ooc/seed$seed
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/common/mpls_pkg.sv rtl/mac/mac_crc_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv
  rtl/common/cdc_fifo.sv rtl/mac/ddr_in.sv rtl/mac/ddr_out.sv rtl/mac/rgmii_rx.sv rtl/mac/rgmii_tx.sv
  rtl/mac/mac_rx.sv rtl/mac/mac_rx_stream.sv rtl/mac/mac_tx.sv rtl/mac/clock_monitor.sv rtl/mac/mac_port.sv"

# nextpnr places IDDRX1F and ODDRX1F only next to a top-level pin, which an
# out-of-context run does not have, so they become fabric flops here.
yosys -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS $(echo $sources) --top mac_port
  techmap -autoproc -map tb/unit/mac/ooc_cells.v
  synth_ecp5 -top mac_port -nowidelut -json $out/mac_port.json
  tee -o $out/utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --seed "$seed" --json "$out/mac_port.json" --pre-pack tb/unit/mac/ooc_clocks.py \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log"

grep -E "Max frequency|(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$out/nextpnr.log"
