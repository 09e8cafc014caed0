#!/bin/bash
# One lane's bank accesses with sets back to back, on the sources of a tree
# usage: lane_schedule.sh [-fault short_period] SOURCE_DIR WORK
#
# short_period: a copy of the sources whose lane controller takes a set two
# cycles sooner than it does, which cuts the last write-backs of each set.

fault=""
if [ "$1" = "-fault" ]; then
  fault=$2
  shift 2
fi
source_dir=$1
work=$2
here=$(dirname "$0")
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "SCHEDULE FAIL: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$source_dir/designs/sonora.json") \
  || fail "cannot read the files of designs/sonora.json"

case $fault in
  "") ;;
  short_period)
    cp -r "$source_dir/rtl" "$work/rtl"
    sed -i -E 's/(localparam int SET_PERIOD = )([0-9]+);/echo "\1$((\2 - 2));"/e' "$work/rtl/lane_ctl.sv"
    grep -q "SET_PERIOD = " "$work/rtl/lane_ctl.sv" || fail "the fault found no SET_PERIOD"
    cmp -s "$source_dir/rtl/lane_ctl.sv" "$work/rtl/lane_ctl.sv" && fail "the fault changed nothing"
    source_dir=$work
    ;;
  *)
    fail "unknown fault $fault"
    ;;
esac

paths=()
for file in $rtl; do
  [ -f "$source_dir/$file" ] || fail "$source_dir/$file missing"
  paths+=("$source_dir/$file")
done
models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v")
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  models+=("$sram_dir/$macro.v")
done

verilator --binary --timing -j 2 --top-module lane_schedule_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${models[@]}" "${paths[@]}" "$here/lane_bank_monitor.sv" "$here/lane_schedule_tb.sv" > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"
"$work/obj/Vlane_schedule_tb" > "$work/run.log" 2>&1
grep "^SCHEDULE" "$work/run.log"
grep -q "^SCHEDULE FAIL" "$work/run.log" && exit 1
grep -q "^SCHEDULE PASS" "$work/run.log" || fail "the bench gave no verdict, see $work/run.log"
