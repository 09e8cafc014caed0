#!/bin/bash
# The lane against release 1.3's in lock step (Verilator)

set -u

fail() {
  echo "LANES FAIL: $1"
  exit 2
}

usage() {
  echo "usage: $0 [-fault product_carry|tap_saturation] SOURCE WORK" >&2
  echo "SOURCE is a git checkout holding rtl/, WORK is emptied first" >&2
  fail "$1"
}

fault=""
if [ "${1:-}" = "-fault" ]; then
  [ $# -ge 2 ] || usage "-fault takes a name"
  fault=$2
  shift 2
  case $fault in
    product_carry|tap_saturation) ;;
    *) usage "unknown fault '$fault'" ;;
  esac
fi
[ $# -eq 2 ] || usage "no source or work folder given"

bench_dir=$(dirname "$(realpath -e "$0")")
source_dir=$(realpath -e "$1") || fail "source folder $1 missing"
work=$(realpath -m "$2")
reference=${LANE_REFERENCE:-78017a1}
seeds=${LANE_SEEDS:-1 2 3 4}
sets=${LANE_SETS:-20000}
run_limit_s=${RUN_LIMIT_S:-600}
build_limit_s=${BUILD_LIMIT_S:-600}
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator python3 git timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
git -C "$source_dir" cat-file -e "$reference^{commit}" 2> /dev/null || fail "reference commit $reference not in $source_dir"

rm -rf "$work"
mkdir -p "$work/reference"

# Faults are made in a copy, and one that matches nothing fails. One leaves
# the product's waiting carry out of the accumulator, the other saturates a
# tap low whatever the carry into bit 15.
rtl_dir=$source_dir/rtl
if [ -n "$fault" ]; then
  mkdir -p "$work/source"
  cp -r "$source_dir/rtl" "$work/source/" || fail "cannot copy $source_dir/rtl"
  rtl_dir=$work/source/rtl
  python3 - "$rtl_dir/lane_channel.sv" "$fault" << 'PYTHON' || fail "fault $fault matches nothing"
import sys
path, fault = sys.argv[1], sys.argv[2]
if fault == "product_carry":
    old = " + (11'(product_carry_q) << 4);"
    new = ";"
else:
    old = "(tap_high_part == 3'b110 && !tap_low_sum[15])"
    new = "(tap_high_part == 3'b110)"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PYTHON
  echo "fault $fault made in a copy of the sources"
fi

# The lane's files, and the reference commit's with every module renamed
lane_files=(clock_gate.sv sram_2p_256x32.sv lane_multiplier.sv lane_channel.sv lms_lane.sv)
python3 "$source_dir/tests/gating/reference_copy.py" "$source_dir" "$reference" "$work/reference" > /dev/null \
  || fail "cannot copy the sources of $reference"
sources=()
for file in "${lane_files[@]}"; do
  [ -f "$rtl_dir/$file" ] || fail "$rtl_dir/$file missing"
  [ -f "$work/reference/reference_$file" ] || fail "$reference has no rtl/$file"
  sources+=("$rtl_dir/$file" "$work/reference/reference_$file")
done

models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v" "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

timeout "$build_limit_s" verilator --binary --timing -j 2 --top-module lane_lockstep_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${models[@]}" "${sources[@]}" "$bench_dir/lane_lockstep_tb.sv" > "$work/build.log" 2>&1 \
  && [ -x "$work/obj/Vlane_lockstep_tb" ] || fail "bench does not build, see $work/build.log"

# A run passes only with its closing LANES PASS line.
failed=()
for seed in $seeds; do
  log=$work/sim_$seed.log
  timeout "$run_limit_s" "$work/obj/Vlane_lockstep_tb" +seed=$seed +sets=$sets > "$log" 2>&1
  status=$?
  grep -E '^(cycle|lane_lockstep_tb:)' "$log" | head -n 11
  if [ $status -ne 0 ] || ! grep -q '^LANES PASS' "$log"; then
    echo "seed $seed: LANES FAIL, see $log"
    failed+=($seed)
  fi
done

# The error and tap update stages alone, from every accumulator state and from
# taps and steps around the saturation bounds
timeout "$build_limit_s" verilator --binary --timing -j 2 --top-module lane_channel_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/stages_obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$rtl_dir/lane_multiplier.sv" "$rtl_dir/lane_channel.sv" "$bench_dir/lane_channel_tb.sv" > "$work/stages_build.log" 2>&1 \
  && [ -x "$work/stages_obj/Vlane_channel_tb" ] || fail "stage bench does not build, see $work/stages_build.log"
log=$work/stages.log
timeout "$run_limit_s" "$work/stages_obj/Vlane_channel_tb" > "$log" 2>&1
status=$?
grep -E '^(error|tap|lane_channel_tb):' "$log" | head -n 11
if [ $status -ne 0 ] || ! grep -q '^LANES PASS' "$log"; then
  echo "stages: LANES FAIL, see $log"
  failed+=(stages)
fi

if [ ${#failed[@]} -eq 0 ]; then
  echo "LANES PASS: lock step with $reference, seeds $seeds, $sets sets each, and the error and tap update stages"
  exit 0
fi
echo "LANES FAIL: ${failed[*]}"
exit 1
