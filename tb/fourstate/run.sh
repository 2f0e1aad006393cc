#!/usr/bin/env bash
# Usage: tb/fourstate/run.sh [--source FOLDER] [direct|hashed]...
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$root
out=$root/build/fourstate
if [ "${1:-}" = --source ]; then
  source_root=$(cd "$2" && pwd) || exit 2
  out=$out/$(basename "$source_root")
  shift 2
fi
variants=${*:-direct hashed}
mkdir -p "$out"

# Same file order as the Makefile: shared packages, unit packages, modules
cd "$source_root"
packages=(rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv)
mapfile -t -O 2 packages < <(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/' | LC_ALL=C sort)
mapfile -t modules < <(ls rtl/*/*.sv | grep -v '_pkg\.sv$' | LC_ALL=C sort)

# Each variant runs on one core, so both run side by side
run_variant() {
  local variant=$1 hashed code
  case $variant in
    direct) hashed=0 ;;
    hashed) hashed=1 ;;
    *) echo "FAIL fourstate $variant: unknown variant"; return 1 ;;
  esac

  # Icarus cannot read the RTL's SystemVerilog, so Yosys elaborates it and writes it back as
  # Verilog without optimization. Processes stay processes, so an unknown condition takes the
  # else branch as in the RTL, and registers without reset or initial value start unknown.
  if ! yosys -q -l "$out/yosys_$variant.log" -p "read_slang -D SYNTHESIS -G HASHED=$hashed --top enping_top \
        ${packages[*]} ${modules[*]}; hierarchy -top enping_top; bwmuxmap; \
        write_verilog -noattr $out/enping_rtl_$variant.v" > "$out/yosys_$variant.out" 2>&1; then
    echo "FAIL fourstate $variant: Yosys could not elaborate the RTL, see $out/yosys_$variant.log"
    return 1
  fi

  if ! iverilog -g2012 -o "$out/tb_$variant.vvp" -s tb_fourstate "$out/enping_rtl_$variant.v" \
        "$root/tb/netlist/ecp5_models.v" "$root/tb/fourstate/trellis_ff.v" "$root/tb/fourstate/tb_fourstate.sv" > "$out/iverilog_$variant.log" 2>&1; then
    echo "FAIL fourstate $variant: Icarus build failed, see $out/iverilog_$variant.log"
    return 1
  fi

  timeout 3600 vvp -n "$out/tb_$variant.vvp" > "$out/run_$variant.log" 2>&1
  code=$?
  grep '^FOURSTATE' "$out/run_$variant.log" | head -25
  if [ $code -ne 0 ]; then
    echo "FAIL fourstate $variant: vvp exited with $code"
    return 1
  elif grep -q '^FOURSTATE PASS$' "$out/run_$variant.log"; then
    echo "PASS fourstate $variant"
  else
    echo "FAIL fourstate $variant"
    return 1
  fi
}

for variant in $variants; do
  run_variant "$variant" > "$out/$variant.result" 2>&1 &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
for variant in $variants; do
  cat "$out/$variant.result"
done
exit $status
