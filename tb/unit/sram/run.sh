#!/bin/sh
# Usage: tb/unit/sram/run.sh [seed]
set -eu
out=build/sram/unit
mkdir -p "$out"
iverilog -g2012 -o "$out/tb_sram_ctrl.vvp" -s tb_sram_ctrl \
  rtl/common/mpls_pkg.sv tb/unit/sram/sram_model.sv tb/unit/sram/tb_sram_ctrl.sv \
  rtl/mac/ddr_in.sv rtl/mac/ddr_out.sv rtl/sram/sram_dq_cell.sv rtl/sram/sram_ctrl.sv
# Both output delays tracking, then the SRAM clock late against early DQ (read to
# write) and early against late DQ (write to read)
status=0
for corner in "4500 4500" "4500 3000" "3000 4500"; do
  set -- "${seed:=${1:-1}}" $corner
  log="$out/tb_sram_ctrl_$2_$3.log"
  vvp -n "$out/tb_sram_ctrl.vvp" +seed="$1" +clock_out="$2" +dq_out="$3" | tee "$log"
  grep -q "^PASS tb_sram_ctrl" "$log" || status=1
done

# Neither ready may see the other port through gates alone
python3 tb/unit/sram/check_ready_cones.py || status=1
exit $status
