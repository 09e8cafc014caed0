#!/bin/sh
# Constraints of both speed grades in every mode, and the flow settings that
# follow from the grade, against the typed-in table
# usage: grade_test.sh [-fault afe_integer|setting] SDC_DIR NETLIST WORK
#
# afe_integer: a copy of the constraints whose clk_afe rule divides the grade
# by 3 in integers, which 144 survives and 160 does not (18.867 ns).
# setting: SONORA_MHZ=150 for the 160 MHz table.

fault=""
if [ "$1" = "-fault" ]; then
  fault=$2
  shift 2
fi
sdc_dir=$1
netlist=$2
work=$3
here=$(dirname "$0")
mkdir -p "$work"

case $fault in
  "") ;;
  afe_integer)
    rm -rf "$work/sdc"
    cp -r "$sdc_dir" "$work/sdc"
    sdc_dir=$work/sdc
    sed -i 's|\$grade_mhz / 3\.0|$grade_mhz / 3|' "$sdc_dir/sonora_grade.tcl"
    grep -q '$grade_mhz / 3}' "$sdc_dir/sonora_grade.tcl" || { echo "GRADE FAIL: the fault found nothing to change"; exit 1; }
    ;;
  setting) ;;
  *)
    echo "GRADE FAIL: unknown fault $fault"
    exit 1
    ;;
esac

status=0
runs=0
failed=0
for grade in 144 160; do
  setting=$grade
  if [ "$fault" = setting ]; then
    setting=150
  fi
  runs=$((runs + 1))
  GRADE=$grade SONORA_MHZ=$setting tclsh "$here/grade_flow.tcl" >"$work/${grade}_flow.log" 2>&1
  grep "^GRADE" "$work/${grade}_flow.log"
  if ! tail -1 "$work/${grade}_flow.log" | grep -q "^GRADE PASS"; then
    failed=$((failed + 1))
    status=1
  fi
  for mode in func shift capture; do
    runs=$((runs + 1))
    GRADE=$grade GRADE_MODE=$mode GRADE_SDC_DIR=$sdc_dir GRADE_NETLIST=$netlist SONORA_MHZ=$setting \
      sta -no_splash -exit "$here/grade_check.tcl" >"$work/${grade}_$mode.log" 2>&1
    grep "^GRADE\|MHz $mode: " "$work/${grade}_$mode.log"
    if ! tail -1 "$work/${grade}_$mode.log" | grep -q "^GRADE PASS"; then
      failed=$((failed + 1))
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "GRADE PASS: $runs of $runs runs"
else
  echo "GRADE FAIL: $failed of $runs runs"
fi
exit $status
