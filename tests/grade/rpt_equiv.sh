#!/bin/bash
# The report interface of a tree against release 1.3's, in lock step
# usage: rpt_equiv.sh [-fault ready_late] SOURCE_DIR WORK
#
# ready_late: a copy whose report register takes rpt_ready one cycle late.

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

fail() {
  echo "RPT FAIL: $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
git -C "$repository" show "$reference_commit:rtl/rpt_if.sv" | sed 's/^module rpt_if\b/module rpt_if_reference/' \
  > "$work/rpt_if_reference.sv" || fail "cannot read rtl/rpt_if.sv of $reference_commit"
grep -q "^module rpt_if_reference" "$work/rpt_if_reference.sv" || fail "no module rpt_if in $reference_commit"
cp "$source_dir/rtl/rpt_if.sv" "$work/rpt_if.sv" || fail "no rtl/rpt_if.sv in $source_dir"

case $fault in
  "") ;;
  ready_late)
    sed -i 's/^\(\s*\)assign register_free = !rpt_valid || rpt_ready;/\1logic ready_late;\n\1always_ff @(posedge clk) ready_late <= rpt_ready;\n\1assign register_free = !rpt_valid || ready_late;/' "$work/rpt_if.sv"
    grep -q "ready_late" "$work/rpt_if.sv" || fail "the fault found nothing to change"
    ;;
  *)
    fail "unknown fault $fault"
    ;;
esac

verilator --binary --timing -j 2 --top-module rpt_equiv_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" "$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v" \
  "$work/rpt_if.sv" "$work/rpt_if_reference.sv" "$here/rpt_equiv_tb.sv" > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"

status=0
for seed in 1 2 3; do
  "$work/obj/Vrpt_equiv_tb" +seed=$seed > "$work/seed$seed.log" 2>&1
  grep "^RPT" "$work/seed$seed.log" | head -3
  grep -q "^RPT PASS" "$work/seed$seed.log" || status=1
done
exit $status
