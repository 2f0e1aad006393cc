#!/bin/sh
# Usage: flow/stage.sh <out dir> <input files...> -- <command...>
# Runs the command unless <out dir>/.stamp holds the hash of the same inputs and command.
set -eu
out=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

mkdir -p "$out"
stamp=$( (for file in $inputs; do sha256sum "$file"; done; echo "$*") | sha256sum | cut -d' ' -f1)
if [ -f "$out/.stamp" ] && [ "$(cat "$out/.stamp")" = "$stamp" ]; then
  echo "up to date: $out"
  exit 0
fi

rm -f "$out/.stamp"
"$@"
echo "$stamp" > "$out/.stamp"
