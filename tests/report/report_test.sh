#!/bin/bash
# Own report tests on a source folder: rpt_if alone (Icarus), resets at sonora level (Verilator)

set -u

usage() {
  echo "usage: $0 [-fault overrun_bit|joined_reset] SOURCE WORK" >&2
  echo "SOURCE holds rtl/ and designs/sonora.json, WORK is emptied first" >&2
  echo "REPORT FAIL: $1"
  exit 2
}

fault=""
if [ "${1:-}" = "-fault" ]; then
  [ $# -ge 2 ] || usage "-fault takes a name"
  fault=$2
  shift 2
  case $fault in
    overrun_bit|joined_reset) ;;
    *) usage "unknown fault '$fault'" ;;
  esac
fi
[ $# -eq 2 ] || usage "no source or work folder given"

bench_dir=$(dirname "$(realpath -e "$0")")
source_dir=$(realpath -e "$1") || { echo "REPORT FAIL: source folder $1 missing"; exit 2; }
work=$(realpath -m "$2")
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_limit_s=${RUN_LIMIT_S:-120}
build_jobs=${BUILD_JOBS:-2}

fail() {
  echo "REPORT FAIL: $1"
  exit 2
}

for tool in iverilog vvp verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$bench_dir/rpt_if_tb.sv" "$bench_dir/report_resets_tb.sv" "$source_dir/rtl/rpt_if.sv" \
  "$source_dir/designs/sonora.json"; do
  [ -f "$file" ] || fail "$file missing"
done

rm -rf "$work"
mkdir -p "$work/rpt_if" "$work/sonora"

# Faults are made in a copy, and one that matches nothing fails. One sets
# the overrun bit of a report that arrives as the report register is taken
# with both places full, the other resets rpt_if with every domain's reset.
if [ -n "$fault" ]; then
  mkdir -p "$work/source"
  cp -r "$source_dir/rtl" "$source_dir/designs" "$work/source/" || fail "cannot copy $source_dir"
  source_dir=$work/source
  python3 - "$source_dir" "$fault" << 'PYTHON' || fail "fault $fault matches nothing"
import sys
source, fault = sys.argv[1], sys.argv[2]
if fault == "overrun_bit":
    path = source + "/rtl/rpt_if.sv"
    old = "waiting_valid && !register_free, report_data[61:0]"
    new = "waiting_valid, report_data[61:0]"
else:
    path = source + "/rtl/sonora.sv"
    old = "    .rst_n        (rst_dsp_sync_n),\n    .report_valid (report_valid),"
    new = "    .rst_n        (rst_dsp_sync_n && rst_afe_sync_n && rst_ring_sync_n),\n    .report_valid (report_valid),"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PYTHON
  echo "fault $fault made in a copy of the sources"
fi

# The design's files, relative to the source folder
rtl=$(cd "$source_dir" && python3 -c 'import json; print("\n".join(json.load(open("designs/sonora.json"))["files"]))') \
  || fail "cannot read the files of designs/sonora.json"
for file in $rtl; do
  [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
done

models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$sram_dir/$macro.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

# Verdict of one run from its log and exit status: the run passes only with
# a closing REPORT PASS line and no REPORT FAIL line
judge() {
  local name=$1
  local log=$2
  local status=$3
  local verdict
  verdict=$(grep -E '^REPORT (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "$name: REPORT FAIL: time-out after $run_limit_s s"
    return 1
  elif grep -q '^REPORT FAIL' "$log"; then
    grep '^REPORT FAIL' "$log" | head -n 5 | sed "s/^/$name: /"
    return 1
  elif [ "$status" -ne 0 ] || [[ $verdict != "REPORT PASS"* ]]; then
    echo "$name: REPORT FAIL: exit status $status without a verdict, see $log"
    return 1
  fi
  echo "$name: $verdict"
}

start=$(date +%s)
failed=()

# Report interface alone
if ! iverilog -g2012 -o "$work/rpt_if/sim.vvp" -s rpt_if_tb "$source_dir/rtl/rpt_if.sv" "$bench_dir/rpt_if_tb.sv" \
     > "$work/rpt_if/compile.log" 2>&1; then
  echo "rpt_if: REPORT FAIL: does not compile, see $work/rpt_if/compile.log"
  exit 2
fi
timeout "$run_limit_s" vvp -n "$work/rpt_if/sim.vvp" > "$work/rpt_if/sim.log" 2>&1
judge rpt_if "$work/rpt_if/sim.log" $? || failed+=(rpt_if)

# Resets at sonora level, built as the bench runs are built
rtl_paths=()
for file in $rtl; do
  rtl_paths+=("$source_dir/$file")
done
if ! verilator --binary --timing -j "$build_jobs" --top-module report_resets_tb --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/sonora/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${models[@]}" "${rtl_paths[@]}" "$bench_dir/report_resets_tb.sv" > "$work/sonora/build.log" 2>&1 \
   || [ ! -x "$work/sonora/obj/Vreport_resets_tb" ]; then
  echo "sonora: REPORT FAIL: does not build, see $work/sonora/build.log"
  exit 2
fi
timeout "$run_limit_s" "$work/sonora/obj/Vreport_resets_tb" > "$work/sonora/sim.log" 2>&1
judge sonora "$work/sonora/sim.log" $? || failed+=(sonora)

seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
  echo "REPORT PASS: rpt_if and sonora benches ($seconds s)"
  exit 0
fi
echo "REPORT FAIL: ${failed[*]} ($seconds s)"
exit 1
