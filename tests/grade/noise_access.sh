#!/bin/bash
# Ring reads of the noise table against the window-end update, a tree's noise
# estimator beside release 1.3's
# usage: noise_access.sh [-fault no_wait] SOURCE_DIR WORK
#
# no_wait: a copy whose ring read does not wait for the window-end update.

reference_commit=78017a1
fault=""
if [ "$1" = "-fault" ]; then
  fault=$2
  shift 2
fi
source_dir=$1
work=$2
here=$(dirname "$0")
repository=$(cd "$here/../.." && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "NOISE FAIL: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
git -C "$repository" show "$reference_commit:rtl/noise_est.sv" \
  | sed 's/^module noise_est\b/module noise_est_reference/; s/\biq_integrator\b/iq_integrator_reference/' \
  > "$work/noise_est_reference.sv" || fail "cannot read rtl/noise_est.sv of $reference_commit"
git -C "$repository" show "$reference_commit:rtl/iq_integrator.sv" \
  | sed 's/^module iq_integrator\b/module iq_integrator_reference/' \
  > "$work/iq_integrator_reference.sv" || fail "cannot read rtl/iq_integrator.sv of $reference_commit"
grep -q "^module noise_est_reference" "$work/noise_est_reference.sv" || fail "no module noise_est in $reference_commit"
for file in sonora_pkg.sv sine_table_pkg.sv clock_gate.sv sram_1p_256x64.sv iq_integrator.sv noise_est.sv; do
  cp "$source_dir/rtl/$file" "$work/$file" || fail "no rtl/$file in $source_dir"
done

case $fault in
  "") ;;
  no_wait)
    sed -i 's/assign ring_issue = noise_read_req \&\& !update_pending \&\& /assign ring_issue = noise_read_req \&\& /' "$work/noise_est.sv"
    cmp -s "$source_dir/rtl/noise_est.sv" "$work/noise_est.sv" && fail "the fault found nothing to change"
    ;;
  *)
    fail "unknown fault $fault"
    ;;
esac

verilator --binary --timing -j 2 --top-module noise_access_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" "$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v" \
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$work/sonora_pkg.sv" "$work/sine_table_pkg.sv" "$work/clock_gate.sv" "$work/sram_1p_256x64.sv" \
  "$work/iq_integrator.sv" "$work/noise_est.sv" "$work/iq_integrator_reference.sv" "$work/noise_est_reference.sv" \
  "$here/noise_access_tb.sv" > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"

status=0
for seed in 1 2; do
  "$work/obj/Vnoise_access_tb" +seed=$seed > "$work/seed$seed.log" 2>&1
  grep "^NOISE" "$work/seed$seed.log" | head -3
  grep -q "^NOISE PASS" "$work/seed$seed.log" || status=1
done
exit $status
