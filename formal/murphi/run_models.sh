#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/murphi
mkdir -p "$build"
limit=300
threads=${MURPHI_THREADS:-4}

# MODEL LIST
# A size is its model file with some constants replaced.
declare -A sizes=([update]="" [pipeline]="" [pipeline_reorder]="PORTS=1 CREDITS=2" [pipeline_shared]="CONTEXTS=1"
                 [pipeline_late]="CONTEXTS=1 LATE=true STALE_MEETS=true"
                 [pipeline_owed]="PORTS=1 CREDITS=6 AGES=7 CONTEXTS=1 REQ_DEPTH=8 MAX_ITER=1 HOLD_RESETS=false LOW_CYCLES=2 RESET_STAGES=1")
# The owed size has more LOOKUP_RESET answers owed than a restart lasts.
declare -A faults=([update]="1 2 3 4 5 6" [pipeline]="1 2 3 4 5 7 8" [pipeline_late]="6" [pipeline_owed]="4")
runs=()
if [ "${1:-}" = --faults ]; then
  shift
  for model in update pipeline pipeline_late pipeline_owed; do
    for fault in ${faults[$model]}; do runs+=("$model:$fault"); done
  done
fi
runs+=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(update:0 pipeline:0 pipeline_reorder:0 pipeline_shared:0 pipeline_late:0 pipeline_owed:0)

# CHECK ONE MODEL
# A clean model must end with "No error found". A planted fault must end with a
# reported error, so a crash, a time-out or an empty log counts against it too.
check() {
  local model=${1%%:*} fault=0
  [[ $1 == *:* ]] && fault=${1##*:}
  local planted=$fault
  [ "$fault" = 0 ] && planted=${PLANT:-0}
  local name=$model-f$planted
  local source=formal/murphi/${model%%_*}.m

  [ -f "$source" ] || { echo "$name: FAIL, no $source"; return 1; }
  [ -n "${sizes[$model]+set}" ] || { echo "$name: FAIL, no size $model"; return 1; }
  sed "s/^\(  FAULT *: \)0;/\1$planted;/" "$source" > "$build/$name.m"
  grep -q "^  FAULT *: $planted;" "$build/$name.m" || { echo "$name: FAIL, FAULT not set"; return 1; }
  local setting constant value
  for setting in ${sizes[$model]}; do
    constant=${setting%%=*} value=${setting##*=}
    sed -i "s/^\(  $constant *: \)[0-9a-z]*;/\1$value;/" "$build/$name.m"
    grep -q "^  $constant *: $value;" "$build/$name.m" || { echo "$name: FAIL, $constant not set"; return 1; }
  done

  rumur --quiet --threads "$threads" "$build/$name.m" --output "$build/$name.c" || { echo "$name: FAIL, rumur"; return 1; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL, cc"; return 1; }

  local start=$SECONDS status
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  local states seconds=$((SECONDS - start))
  states=$(grep -oE '^\s+[0-9]+ states, ' "$build/$name.log" | tail -1 | tr -dc 0-9)

  if [ $status = 124 ]; then
    echo "$name: FAIL, timed out after $limit s"; return 1
  fi
  if [ "$fault" = 0 ]; then
    if [ $status = 0 ] && grep -q 'No error found' "$build/$name.log" && [ -n "$states" ]; then
      echo "$name: pass, $states states in $seconds s"
      grep -E '^\s+cover .* hit [0-9]+ times' "$build/$name.log" | grep -v " hit $states times" | sed 's/^\s*/  /'
      return 0
    fi
    echo "$name: FAIL, exit $status"
    grep -A2 'error trace for' "$build/$name.log" | tail -1
    return 1
  fi
  if [ $status = 1 ] && grep -qE '[0-9]+ error\(s\) found' "$build/$name.log"; then
    echo "$name: caught,$(grep -A2 'error trace for' "$build/$name.log" | tail -1)"; return 0
  fi
  echo "$name: FAIL, planted fault not caught (exit $status)"; return 1
}

passed=0; failed=0
for run in "${runs[@]}"; do
  if check "$run"; then passed=$((passed+1)); else failed=$((failed+1)); fi
done
echo "$passed passed, $failed failed"
[ $failed = 0 ]
