#!/usr/bin/env bash
set -u

usage="usage: $0 [--dut rtl|stub] [--variant direct|hashed|both] [--jobs N] [--timeout SECONDS]
       [--build FOLDER] [--define NAME]... [--replace FILE]... [--tag NAME] [--trace] [--coverage] [--parse-only]
       [--stop-on-fail] [--verbose] [direct|hashed|both] CASE_FOLDER..."

root=$(cd "$(dirname "$0")/../.." && pwd)
dut=rtl
variants="direct hashed"
build_root=$root/build
jobs=$(nproc)
case_timeout=1800
defines=()
replacements=()
tag=""
verbose=0
stop_on_fail=0
parse_only=0
trace=()
coverage=()
run_flags=()
cases=()

while [ $# -gt 0 ]; do
  case "$1" in
    --dut) dut=$2; shift 2 ;;
    --variant) [ "$2" = both ] && variants="direct hashed" || variants=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --build) build_root=$(mkdir -p "$2" && cd "$2" && pwd) || exit 2; shift 2 ;;
    --timeout) case_timeout=$2; shift 2 ;;
    --define) defines+=("+define+$2"); shift 2 ;;
    --replace) replacements+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")") || exit 2; shift 2 ;;
    --tag) tag=_$2; shift 2 ;;
    --verbose) verbose=1; shift ;;
    --stop-on-fail) stop_on_fail=1; shift ;;
    --parse-only) run_flags+=(+parse_only); parse_only=1; shift ;;
    --trace) trace=(--trace-fst); run_flags+=(+trace); tag="${tag}_trace"; shift ;;
    --coverage) coverage=(--coverage-line); tag="${tag}_coverage"; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    direct|hashed) [ ${#cases[@]} -eq 0 ] && variants=$1 || cases+=("$1"); shift ;;
    both) [ ${#cases[@]} -eq 0 ] && variants="direct hashed" || cases+=("$1"); shift ;;
    *) cases+=("$1"); shift ;;
  esac
done

if [ ${#cases[@]} -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi

# FILE LISTS
tb_files=(tb/top/tb_pkg.sv tb/top/rgmii_phy.sv tb/top/rgmii_monitor.sv tb/top/sram_model.sv tb/top/mdio_phy.sv
          tb/top/rate_meter.sv tb/top/lookup_meter.sv tb/top/tb_top.sv)
case "$dut" in
  stub)
    dut_files=(rtl/common/mpls_pkg.sv rtl/common/reset_sync.sv tb/top/stub/stub_pkg.sv tb/top/stub/enping_top.sv)
    tag="_stub$tag"
    defines+=("+define+ENPING_STUB")
    ;;
  rtl)
    # Same order as the Makefile: the shared packages, the unit packages, then the modules
    packages=(rtl/common/mpls_pkg.sv rtl/common/mpls_hash_pkg.sv)
    mapfile -t -O 2 packages < <(cd "$root" && ls rtl/*/*_pkg.sv | grep -v '^rtl/common/' | LC_ALL=C sort)
    mapfile -t modules < <(cd "$root" && ls rtl/*/*.sv | grep -v '_pkg\.sv$' | LC_ALL=C sort)
    for file in "${replacements[@]}"; do
      found=0
      for index in "${!modules[@]}"; do
        if [ "$(basename "${modules[$index]}")" = "$(basename "$file")" ]; then
          modules[$index]=$file
          found=1
        fi
      done
      [ $found = 1 ] || { echo "--replace: no RTL module file named $(basename "$file")" >&2; exit 2; }
    done
    dut_files=("${packages[@]}" "${modules[@]}")
    ;;
  *) echo "unknown DUT $dut" >&2; exit 2 ;;
esac

# BUILD
# Each variant is built when the first case that needs it starts. A case with a metastable line
# in params.txt runs with the metastability model of sync_bits, which is built with
# SYNC_METASTABLE in a folder of its own (tb_<variant>_metastable), so the plain build stays as
# it is. The stub has no such model.
for variant in $variants; do
  case "$variant" in
    direct|hashed) ;;
    *) echo "unknown variant $variant" >&2; exit 2 ;;
  esac
done

declare -A built

flavour_of() {
  if [ "$dut" = rtl ] && [ $parse_only = 0 ] && grep -q -E '^metastable ' "$1/params.txt" 2>/dev/null; then
    echo _metastable
  fi
}

build() {
  local variant=$1 flavour=$2 hashed=0 build_dir model=()
  [ -n "${built[$variant$flavour]:-}" ] && return
  [ "$variant" = hashed ] && hashed=1
  [ -n "$flavour" ] && model=(+define+SYNC_METASTABLE)
  build_dir=$build_root/tb_$variant$flavour$tag
  mkdir -p "$build_dir"
  if (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_top -GHASHED=$hashed "${defines[@]}" "${model[@]}" "${trace[@]}" "${coverage[@]}" \
        -Mdir "$build_dir/obj" --build-jobs "$jobs" -o Vtb \
        "${dut_files[@]}" "${tb_files[@]}") > "$build_dir/build.log" 2>&1; then
    built[$variant$flavour]=1
  else
    built[$variant$flavour]=0
    echo "build of $variant$flavour failed, see $build_dir/build.log" >&2
    [ $verbose -eq 1 ] && grep -m 20 -E '%Error|error' "$build_dir/build.log" >&2
  fi
}

# RUN
run_one() {
  local folder=$1 variant=$2 flavour=$3 result=$4
  local name build_dir log status line started elapsed latency model=()
  name=$(basename "$folder")
  build_dir=$build_root/tb_$variant$flavour$tag
  log=$build_dir/cases/$name.log
  mkdir -p "$build_dir/cases"
  if [ "${built[$variant$flavour]}" != 1 ]; then
    echo "FAIL $name $variant: build failed" > "$result"
    return
  fi
  if [ ! -d "$folder" ]; then
    echo "FAIL $name $variant: no such case folder" > "$result"
    return
  fi
  if [ -n "$flavour" ]; then
    model=($(awk '$1 == "metastable" { print "+metastable=" $2, "+metastable_window=" $3 }
                  $1 == "seed" { print "+metastable_seed=" $2 }' "$folder/params.txt"))
  fi
  started=$SECONDS
  timeout "$case_timeout" "$build_dir/obj/Vtb" "+case=$(cd "$folder" && pwd)" \
    "+report=$build_dir/cases/$name.report" "${run_flags[@]}" "${model[@]}" \
    ${coverage[@]:+"+verilator+coverage+file+$build_dir/cases/$name.dat"} > "$log" 2>&1
  status=$?
  elapsed="($((SECONDS - started)) s)"
  line=$(grep -m 1 '^TB_RESULT ' "$log")
  latency=$(grep -m 1 '^TB_LATENCY ' "$log" | sed -n 's/^TB_LATENCY .*\(max [0-9.]* ns\).*\(mean [0-9.]* ns\)$/, latency \1, \2/p')
  if [ $status -eq 124 ]; then
    echo "FAIL $name $variant: wall-clock time-out after $case_timeout s" > "$result"
  elif [ "$line" = "TB_RESULT PASS" ] && [ $status -eq 0 ]; then
    echo "PASS $name $variant $elapsed$latency" > "$result"
  elif [ "$line" = "TB_RESULT NOT_APPLICABLE" ] && [ $status -eq 0 ]; then
    : > "$result"
  elif [ -n "$line" ]; then
    echo "FAIL $name $variant $elapsed$latency: ${line#TB_RESULT FAIL }" > "$result"
  else
    # A failed immediate assertion ($error) stops Verilator without a result line
    line=$(grep -m 1 '%Error' "$log" | cut -c 1-240)
    echo "FAIL $name $variant $elapsed: simulator exited with status $status and no result${line:+ ($line)}, see $log" > "$result"
  fi
}

results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT
index=0
for folder in "${cases[@]}"; do
  for variant in $variants; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    if [ $stop_on_fail -eq 1 ] && grep -qs '^FAIL' "$results"/*; then
      break 2
    fi
    flavour=$(flavour_of "$folder")
    build "$variant" "$flavour"
    run_one "$folder" "$variant" "$flavour" "$results/$(printf %05d $index)" &
    index=$((index + 1))
  done
done
wait

passed=0
failed=0
for result in "$results"/*; do
  [ -s "$result" ] || continue
  cat "$result"
  case "$(cat "$result")" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no case applies to the variants $variants" >&2
  echo "0 passed, 0 failed"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
