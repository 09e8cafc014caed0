#!/bin/bash
# Latency record: the locked bench's tests with latency_monitor bound in, at
# 144 and 160 MHz and with clk_afe at 3 and 2.65 clk_dsp periods, held to the
# specification's latencies by latency_check.py

set -u

usage() {
  echo "usage: $0 [-fault late_clean] SOURCE WORK" >&2
  echo "LATENCY FAIL: $1"
  exit 2
}

fault=""
if [ "${1:-}" = "-fault" ]; then
  [ $# -ge 2 ] || usage "-fault takes a name"
  fault=$2
  shift 2
  [ "$fault" = "late_clean" ] || usage "unknown fault '$fault'"
fi
[ $# -eq 2 ] || usage "no source or work folder given"

here=$(dirname "$(realpath -e "$0")")
source_dir=$(realpath -e "$1") || { echo "LATENCY FAIL: source folder $1 missing"; exit 2; }
work=$(realpath -m "$2")
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_limit_s=${RUN_LIMIT_S:-300}
build_jobs=${BUILD_JOBS:-4}
run_jobs=${RUN_JOBS:-4}

fail() {
  echo "LATENCY FAIL: $1"
  exit 2
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$here/latency_monitor.sv" "$here/latency_check.py" "$source_dir/designs/sonora.json" \
  "$source_dir/tb/sonora_tb.sv" "$source_dir/tb/sonora_bench_pkg.sv" "$source_dir/model/sonora_model_pkg.sv"; do
  [ -f "$file" ] || fail "$file missing"
done

rm -rf "$work"
mkdir -p "$work/source"
cp -r "$source_dir/rtl" "$source_dir/designs" "$source_dir/tb" "$source_dir/model" "$work/source/" \
  || fail "cannot copy $source_dir"

# clk_afe as a plusarg multiple of clk_dsp, in the copy of the bench only
sed -i 's|^    afe_period_ns = 3.0 \* period_ns;|    afe_period_ns = 3.0 * period_ns; begin real ratio; if ($value$plusargs("afe_ratio=%f", ratio)) afe_period_ns = ratio * period_ns; end|' \
  "$work/source/tb/sonora_tb.sv"
grep -q 'afe_ratio=' "$work/source/tb/sonora_tb.sv" || fail "the bench's clk_afe line was not found"

# The fault starts clean_valid a cycle late in a copy
if [ "$fault" = "late_clean" ]; then
  sed -i 's/localparam logic \[5:0\] CLEAN_STEP = LANE_CYCLE_0 + 6.d21;/localparam logic [5:0] CLEAN_STEP = LANE_CYCLE_0 + 6'"'"'d22;/' \
    "$work/source/rtl/lane_ctl.sv"
  cmp -s "$source_dir/rtl/lane_ctl.sv" "$work/source/rtl/lane_ctl.sv" && fail "the fault found nothing to change"
fi

rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$work/source/designs/sonora.json") || fail "cannot read the files of designs/sonora.json"
sources=()
for file in $rtl; do
  sources+=("$work/source/$file")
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
if ! verilator --binary --timing -j "$build_jobs" --top-module sonora_tb --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" \
     -I"$work/source/model" -I"$work/source/tb" "${models[@]}" "${sources[@]}" \
     "$work/source/model/sonora_model_pkg.sv" "$work/source/tb/sonora_bench_pkg.sv" "$work/source/tb/sonora_tb.sv" \
     "$here/latency_monitor.sv" > "$work/build.log" 2>&1 || [ ! -x "$work/obj/Vsonora_tb" ]; then
  fail "the bench does not build, see $work/build.log"
fi

runs=()
for test in workload calibrate latency2 report; do
  for clocks in "6.944 3.0" "6.25 3.0" "6.944 2.65"; do
    runs+=("$test $clocks")
  done
done

for run in "${runs[@]}"; do
  read -r test period ratio <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$run_jobs" ]; do
    wait -n
  done
  (
    folder=$work/${test}_${period}_$ratio
    mkdir -p "$folder"
    cd "$folder" && timeout "$run_limit_s" "$work/obj/Vsonora_tb" +test="$test" +period_ns="$period" \
      +afe_ratio="$ratio" > run.log 2>&1
    echo $? > "$folder/status"
  ) &
done
wait

folders=()
for run in "${runs[@]}"; do
  read -r test period ratio <<< "$run"
  folder=$work/${test}_${period}_$ratio
  status=$(cat "$folder/status" 2> /dev/null || echo missing)
  [ "$status" = "124" ] && fail "$test at $period ns, ratio $ratio: time-out after $run_limit_s s"
  [ -s "$folder/events.txt" ] || fail "$test at $period ns, ratio $ratio: no events (status $status), see $folder/run.log"
  folders+=("$folder")
done

python3 "$here/latency_check.py" "${folders[@]}"
result=$?
echo "LATENCY: ${#runs[@]} runs in $(( $(date +%s) - start )) s"
exit $result
