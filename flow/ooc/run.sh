#!/bin/sh
# Usage: flow/ooc/run.sh <unit> [direct|hashed] [seed]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
unit=$1
variant=${2:-hashed}
seed=${3:-1}
hashed=$([ "$variant" = hashed ] && echo 1 || echo 0)

top=$unit
prepare=""
constraints="--out-of-context --pre-pack flow/ooc/$unit.py"
placer=static
out=build/ooc/$unit
case $unit in
  mac_port)
    # nextpnr places IDDRX1F and ODDRX1F only beside a top-level pin, so they become fabric flops here
    prepare="techmap -autoproc -map flow/ooc/ddr_cells.v" ;;
  lookup_top)
    out=build/ooc/lookup_$variant ;;
  ingress_block) ;;
  egress_block)
    # Alone, the static placer leaves this unit's 88 block RAMs overlapping (18.2 %) for
    # thousands of iterations on every seed tried since the EBR output registers, and on
    # two of three seeds before them; the heap placer converges. The full design places
    # the unit with the static placer inside its regions.
    placer=heap ;;
  sram_ctrl)
    top=sram_ooc; constraints="--lpf constraints/enping.lpf --lpf flow/ooc/$unit.lpf" ;;
  host_block)
    top=host_ooc; constraints="--lpf constraints/enping.lpf --lpf flow/ooc/$unit.lpf" ;;
  *)
    echo "unknown unit $unit" >&2; exit 2 ;;
esac
# Seeds other than the first get a folder of their own, so seeds can run side by side.
[ "$seed" = 1 ] || out=${out}_s$seed
mkdir -p "$out"

# SYNTHESIS
packages="rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/' | sort)"
modules="$(ls rtl/*/*.sv | grep -v '_pkg\.sv$' | sort) flow/ooc/sram_ooc.sv flow/ooc/host_ooc.sv"
yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS -G HASHED=$hashed $(echo $packages $modules) --top $top
  hierarchy -top $top
  $prepare
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -q -o $out/utilization.txt stat" || { echo "$unit: synthesis failed, see $out/yosys.log"; exit 1; }
python3 flow/utilization.py "$out/utilization.txt" || exit 1

# PLACE AND ROUTE
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer "$placer" --seed "$seed" --ignore-rel-clk \
  --json "$out/$top.json" $constraints \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" > /dev/null 2>&1 || status=1
grep -E "^(ERROR|Info: Max frequency)" "$out/nextpnr.log"
python3 flow/timing_summary.py --require-met "$out/report.json" || status=1
exit $status
