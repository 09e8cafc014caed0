#!/usr/bin/env bash
# Runs one flow stage unless its output exists and its inputs hash as before.
# usage: scripts/run_stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift

# The stamp beside the output lists every input's hash and the settings
# that change results. Dates play no part, so a restored cache is reused.
stamp=$output.inputs
current=$(sha256sum "${inputs[@]}"; echo "THREADS=${THREADS:-8}"; echo "SONORA_MHZ=${SONORA_MHZ:-}")
if [[ -f $output && -f $stamp && $current == "$(cat "$stamp")" ]]; then
  echo "$name: up to date"
  exit 0
fi

logs=$(dirname "$output")/logs
mkdir -p "$logs"
rm -f "$stamp"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
  tail -n 20 "$logs/$name.log"
  echo "$name: failed"
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$name: finished without writing $output"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$current" > "$stamp"
echo "$name $seconds" >> "$logs/stage_times.txt"
echo "$name: done in $seconds s"
