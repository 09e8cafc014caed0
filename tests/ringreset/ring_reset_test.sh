#!/bin/bash
# Ring resets against the table and settings handshakes, and the status epoch bit, at both grades (Verilator)

set -u

usage() {
  echo "usage: $0 [-fault release14|request_edge] SOURCE WORK" >&2
  echo "SOURCE holds rtl/ and designs/sonora.json, WORK is emptied first" >&2
  echo "RINGRESET FAIL: $1"
  exit 2
}

# Release 1.4 raises both requests at the eighth clk_ring edge of the frame
# and loads the table copy with the write, so its sweeps are placed there. The
# request_edge fault keeps the moments placed for the current ring node on
# release 1.4's sources, which the request guard must stop.
fault=""
edges=()
if [ "${1:-}" = "-fault" ]; then
  [ $# -ge 2 ] || usage "-fault takes a name"
  fault=$2
  shift 2
  case "$fault" in
    release14) edges=(+table_load=7 +table_request=8 +settings_load=8 +settings_request=8) ;;
    request_edge) ;;
    *) usage "unknown fault '$fault'" ;;
  esac
fi
[ $# -eq 2 ] || usage "no source or work folder given"

bench_dir=$(dirname "$(realpath -e "$0")")
source_dir=$(realpath -e "$1") || { echo "RINGRESET FAIL: source folder $1 missing"; exit 2; }
work=$(realpath -m "$2")
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_limit_s=${RUN_LIMIT_S:-180}
build_jobs=${BUILD_JOBS:-4}
run_jobs=${RUN_JOBS:-4}

fail() {
  echo "RINGRESET FAIL: $1"
  exit 2
}

for tool in verilator python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$bench_dir/ring_reset_tb.sv" "$bench_dir/release14.patch" "$source_dir/designs/sonora.json"; do
  [ -f "$file" ] || fail "$file missing"
done

rm -rf "$work"
mkdir -p "$work"

# Release 1.4's payload handling and epoch are put back in a copy of the
# sources, and a patch that does not apply fails.
if [ -n "$fault" ]; then
  mkdir -p "$work/source"
  cp -r "$source_dir/rtl" "$source_dir/designs" "$work/source/" || fail "cannot copy $source_dir"
  source_dir=$work/source
  patch -p1 -d "$source_dir" --forward --no-backup-if-mismatch < "$bench_dir/release14.patch" > "$work/patch.log" 2>&1 \
    || fail "release14.patch does not apply to the sources, see $work/patch.log"
  echo "fault $fault made in a copy of the sources"
fi

# design files, relative to the source folder
rtl=$(cd "$source_dir" && python3 -c 'import json; print("\n".join(json.load(open("designs/sonora.json"))["files"]))') \
  || fail "cannot read the files of designs/sonora.json"
rtl_paths=()
for file in $rtl; do
  [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
  rtl_paths+=("$source_dir/$file")
done

models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$sram_dir/$macro.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

start=$(date +%s)

# One build serves every part and grade
if ! verilator --binary --timing -j "$build_jobs" --top-module ring_reset_tb --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${models[@]}" "${rtl_paths[@]}" "$bench_dir/ring_reset_tb.sv" > "$work/build.log" 2>&1 \
   || [ ! -x "$work/obj/Vring_reset_tb" ]; then
  fail "the bench does not build, see $work/build.log"
fi

runs=()
for part in table settings epoch; do
  for grade in 144 160; do
    runs+=("$part $grade")
  done
done

# Runs side by side, at most run_jobs at once
for run in "${runs[@]}"; do
  read -r part grade <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$run_jobs" ]; do
    wait -n
  done
  (
    timeout "$run_limit_s" "$work/obj/Vring_reset_tb" +part="$part" +grade="$grade" "${edges[@]}" \
      > "$work/${part}_$grade.log" 2>&1
    echo $? > "$work/${part}_$grade.status"
  ) &
done
wait

# A run passes only with its own PASS line, no FAIL line and a zero status
failed=()
for run in "${runs[@]}"; do
  read -r part grade <<< "$run"
  log=$work/${part}_$grade.log
  status=$(cat "$work/${part}_$grade.status" 2> /dev/null || echo missing)
  verdicts=$(grep -E "^RINGRESET (PASS|FAIL): $part, $grade MHz: " "$log")
  if [ "$status" = "124" ]; then
    echo "RINGRESET FAIL: $part, $grade MHz: time-out after $run_limit_s s"
    failed+=("$part $grade")
  elif grep -q "^RINGRESET FAIL" "$log"; then
    grep "^  " "$log" | head -n 8
    grep "^RINGRESET FAIL" "$log"
    failed+=("$part $grade")
  elif [ "$status" != "0" ] || [ "$(echo "$verdicts" | grep -c "^RINGRESET PASS")" -ne 1 ]; then
    echo "RINGRESET FAIL: $part, $grade MHz: exit status $status without one verdict, see $log"
    failed+=("$part $grade")
  else
    echo "$verdicts"
  fi
done

seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
  echo "RINGRESET PASS: ${#runs[@]} runs, table, settings and epoch at 144 and 160 MHz ($seconds s)"
  exit 0
fi
echo "RINGRESET FAIL: ${#failed[@]} of ${#runs[@]} runs: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g') ($seconds s)"
exit 1
