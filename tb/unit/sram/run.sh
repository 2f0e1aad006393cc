#!/bin/sh
# Usage: tb/unit/sram/run.sh [seed]
set -eu
out=build/sram/unit
mkdir -p "$out"
iverilog -g2012 -o "$out/tb_sram_ctrl.vvp" -s tb_sram_ctrl \
  rtl/common/mpls_pkg.sv tb/unit/sram/sram_model.sv tb/unit/sram/tb_sram_ctrl.sv \
  rtl/mac/ddr_in.sv rtl/mac/ddr_out.sv rtl/sram/sram_ctrl.sv
vvp -n "$out/tb_sram_ctrl.vvp" +seed="${1:-1}" | tee "$out/tb_sram_ctrl.log"
grep -q "^PASS tb_sram_ctrl" "$out/tb_sram_ctrl.log"
