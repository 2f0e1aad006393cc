#!/usr/bin/env bash
# Usage: tb/netlist/run.sh CASE_NAME [direct|hashed]...
# Expects build/synth_<variant>/enping.json from make synth-<variant>.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
case_name=$1
shift
variants=${*:-direct hashed}
cells=$(yosys-config --datdir)/ecp5
out=build/netlist
mkdir -p "$out"

tb_files=(rtl/common/mpls_pkg.sv tb/netlist/ecp5_models.v tb/netlist/enping_top.sv tb/top/tb_pkg.sv
          tb/top/rgmii_phy.sv tb/top/rgmii_monitor.sv tb/top/sram_model.sv tb/top/mdio_phy.sv
          tb/top/rate_meter.sv tb/top/tb_top.sv)

# The ECP5 cell models and the generic tristate buffer are used where Yosys installs them.
# The PLL, the double-rate cells and the block RAM are black boxes there, so their models come
# from tb/netlist/ecp5_models.v, which is read first because Verilator keeps the first of two
# definitions. The netlist gives about 100 MB of C++, so it is compiled at -O1 and its setup
# code at -O0.
build() {
  local variant=$1 dir=$2
  yosys -q -p "read_json build/synth_$variant/enping.json; rename enping_top enping_netlist; \
      write_verilog -noattr $dir/enping_netlist.v" > "$dir/yosys.log" 2>&1 || {
    echo "FAIL netlist $variant: Yosys could not write the netlist, see $dir/yosys.log"
    return 1
  }
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_top -GHASHED=$([ "$variant" = hashed ] && echo 1 || echo 0) +define+ENPING_STUB \
      -I"$cells" -Mdir "$dir/obj" --build-jobs 6 -o Vtb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      "${tb_files[@]:0:2}" "$cells/cells_sim.v" "$cells/../simcells.v" "$dir/enping_netlist.v" "${tb_files[@]:2}" \
      > "$dir/build.log" 2>&1 || {
    echo "FAIL netlist $variant: build failed, see $dir/build.log"
    return 1
  }
}

status=0
for variant in $variants; do
  folder=tests/cases/${case_name}_$variant
  [ -d "$folder" ] || folder=tests/cases/$case_name
  dir=$out/$variant
  mkdir -p "$dir"
  if [ ! -f "build/synth_$variant/enping.json" ] || [ ! -d "$folder" ]; then
    echo "FAIL netlist $variant: missing build/synth_$variant/enping.json or $folder"
    status=1
    continue
  fi

  # BUILD
  # It takes 10 to 20 minutes, so it is kept while its inputs are unchanged
  stamp=$( (sha256sum "build/synth_$variant/enping.json" "${tb_files[@]}" "$0"; verilator --version) | sha256sum)
  if [ -x "$dir/obj/Vtb" ] && [ "$(cat "$dir/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "netlist $variant: build up to date"
  else
    rm -f "$dir/stamp"
    build "$variant" "$dir" || { status=1; continue; }
    echo "$stamp" > "$dir/stamp"
  fi

  # RUN
  started=$SECONDS
  timeout 3600 "$dir/obj/Vtb" "+case=$root/$folder" "+report=$dir/$case_name.report" > "$dir/$case_name.log" 2>&1
  code=$?
  result=$(grep -m 1 '^TB_RESULT ' "$dir/$case_name.log")
  if [ $code -eq 0 ] && [ "$result" = "TB_RESULT PASS" ]; then
    echo "PASS netlist $variant $(basename "$folder") ($((SECONDS - started)) s)"
  else
    echo "FAIL netlist $variant $(basename "$folder") ($((SECONDS - started)) s): exit $code, ${result:-no result}"
    status=1
  fi
done
exit $status
