#!/bin/bash
# Clock-gated sources against a reference commit in lock step, and the gated groups through resets and shift (Verilator)

set -u

usage() {
  echo "usage: $0 [-fault enable_term|reset_term|held_open] SOURCE WORK" >&2
  echo "SOURCE is a git checkout holding rtl/ and designs/sonora.json, WORK is emptied first" >&2
  echo "GATING FAIL: $1"
  exit 2
}

fault=""
if [ "${1:-}" = "-fault" ]; then
  [ $# -ge 2 ] || usage "-fault takes a name"
  fault=$2
  shift 2
  case $fault in
    enable_term|reset_term|held_open) ;;
    *) usage "unknown fault '$fault'" ;;
  esac
fi
[ $# -eq 2 ] || usage "no source or work folder given"

bench_dir=$(dirname "$(realpath -e "$0")")
source_dir=$(realpath -e "$1") || { echo "GATING FAIL: source folder $1 missing"; exit 2; }
repository=$source_dir
work=$(realpath -m "$2")
reference=${GATING_REFERENCE:-cc28927}
run_us=${GATING_RUN_US:-3000}
equiv_runs=${GATING_EQUIV_RUNS:-zero/1 zero/2 random/3 random/4}
reset_seeds=${GATING_RESET_SEEDS:-1 2 3 4 5 6}
run_limit_s=${RUN_LIMIT_S:-900}
build_limit_s=${BUILD_LIMIT_S:-1200}
build_jobs=${BUILD_JOBS:-2}
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "GATING FAIL: $1"
  exit 2
}

for tool in verilator python3 git timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in gate_monitor.sv gating_equiv_tb.sv gating_reset_tb.sv reference_copy.py ring_repair.patch; do
  [ -f "$bench_dir/$file" ] || fail "$bench_dir/$file missing"
done
git -C "$repository" cat-file -e "$reference^{commit}" 2> /dev/null || fail "reference commit $reference not in $repository"

rm -rf "$work"
mkdir -p "$work/reference" "$work/equiv" "$work/reset"

# Faults are made in a copy, and one that matches nothing fails. The first
# shifts the correlator's sample queue at every step rather than every
# second, the second takes the reset out of the enable of the correlator's
# write-data gate, whose group has a synchronous reset, and the third holds
# the correlator's measured-sum gate open, which changes no output.
if [ -n "$fault" ]; then
  mkdir -p "$work/source"
  cp -r "$source_dir/rtl" "$source_dir/designs" "$work/source/" || fail "cannot copy $source_dir"
  source_dir=$work/source
  python3 - "$source_dir" "$fault" << 'PYTHON' || fail "fault $fault matches nothing"
import sys
source, fault = sys.argv[1], sys.argv[2]
if fault == "enable_term":
    path = source + "/rtl/iq_integrator.sv"
    old = "assign queue_enable = start || (stepping && step[0]);"
    new = "assign queue_enable = start || stepping;"
elif fault == "reset_term":
    path = source + "/rtl/correlator.sv"
    old = ".enable      (!rst_n || channel_ready),"
    new = ".enable      (channel_ready),"
else:
    path = source + "/rtl/correlator.sv"
    old = ".enable      (!rst_n || channel_reading),"
    new = ".enable      (1'b1),"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PYTHON
  echo "fault $fault made in a copy of the sources"
fi

# The gated design's files, and the reference commit's with every module renamed
rtl=$(cd "$source_dir" && python3 -c 'import json; print("\n".join(json.load(open("designs/sonora.json"))["files"]))') \
  || fail "cannot read the files of designs/sonora.json"
rtl_paths=()
for file in $rtl; do
  [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
  rtl_paths+=("$source_dir/$file")
done
# The reference takes release 1.5's ring node repair, which changes the
# settings transfer's timing and the status word's epoch bit on purpose
mapfile -t reference_paths < <(python3 "$bench_dir/reference_copy.py" "$repository" "$reference" "$work/reference" \
  "$bench_dir/ring_repair.patch")
[ ${#reference_paths[@]} -gt 0 ] || fail "cannot copy the sources of $reference"

models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$sram_dir/$macro.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

# Both benches build at once. Initial values are chosen at run time
# (+verilator+rand+reset), so one build serves zero and random starts.
build() {
  local name=$1
  shift
  timeout "$build_limit_s" verilator --binary --timing -j "$build_jobs" --top-module "gating_${name}_tb" \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/$name/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${models[@]}" "$@" "$bench_dir/gate_monitor.sv" "$bench_dir/gating_${name}_tb.sv" \
    > "$work/$name/build.log" 2>&1
}

start=$(date +%s)
build equiv "${rtl_paths[@]}" "${reference_paths[@]}" &
equiv_build=$!
build reset "${rtl_paths[@]}" &
reset_build=$!
wait $equiv_build
equiv_status=$?
wait $reset_build
reset_status=$?
[ $equiv_status -eq 0 ] && [ -x "$work/equiv/obj/Vgating_equiv_tb" ] \
  || fail "equivalence bench does not build (status $equiv_status), see $work/equiv/build.log"
[ $reset_status -eq 0 ] && [ -x "$work/reset/obj/Vgating_reset_tb" ] \
  || fail "reset bench does not build (status $reset_status), see $work/reset/build.log"
echo "built in $(( $(date +%s) - start )) s"

# Verdict of one run from its log and exit status: the run passes only with
# a closing GATING PASS line and no GATING FAIL line
judge() {
  local name=$1
  local log=$2
  local status=$3
  local verdict
  verdict=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "$name: GATING FAIL: time-out after $run_limit_s s"
    return 1
  elif grep -q '^GATING FAIL' "$log"; then
    grep '^GATING FAIL' "$log" | head -n 5 | sed "s/^/$name: /"
    return 1
  elif [ "$status" -ne 0 ] || [[ $verdict != "GATING PASS"* ]]; then
    echo "$name: GATING FAIL: exit status $status without a verdict, see $log"
    return 1
  fi
  echo "$name: $verdict"
}

failed=()

# Lock step from zero starts, where both copies start alike, and from random ones
for run in $equiv_runs; do
  start_values=${run%/*}
  seed=${run#*/}
  case $start_values in
    zero) rand_reset=0 ;;
    random) rand_reset=2 ;;
    *) fail "unknown start '$start_values' in GATING_EQUIV_RUNS" ;;
  esac
  log=$work/equiv/sim_${start_values}_$seed.log
  timeout "$run_limit_s" "$work/equiv/obj/Vgating_equiv_tb" +verilator+rand+reset+$rand_reset \
    +verilator+seed+$seed +seed=$seed +run_us=$run_us > "$log" 2>&1
  judge "equivalence, $start_values start, seed $seed" "$log" $? || failed+=("equivalence/$run")
done
grep -E '^(gate |gating_equiv_tb:)' "$log"

# Resets and shift from random starts. At least one start must have the
# synchronized dsp reset low from time zero, the case that the gates' reset
# term is for. Verilator still fires an asynchronous reset on a net that
# starts low, so there it tells only for the synchronous-reset groups.
low_starts=0
for seed in $reset_seeds; do
  log=$work/reset/sim_$seed.log
  timeout "$run_limit_s" "$work/reset/obj/Vgating_reset_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$log" 2>&1
  judge "resets seed $seed" "$log" $? || failed+=("resets/$seed")
  grep -q '^time zero: rst_dsp_sync_n started low' "$log" && low_starts=$(( low_starts + 1 ))
done
grep -E '^(time zero|reset:|shift:)' "$log"
if [ $low_starts -eq 0 ]; then
  echo "resets: GATING FAIL: no start had the synchronized dsp reset low from time zero"
  failed+=(low_start)
fi

seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
  echo "GATING PASS: equivalence with $reference, resets ($low_starts low starts) and shift ($seconds s)"
  exit 0
fi
echo "GATING FAIL: ${failed[*]} ($seconds s)"
exit 1
