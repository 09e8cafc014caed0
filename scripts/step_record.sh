#!/bin/sh
# Step record of one build: cells, area, worst setup and hold at both corners,
# and the failing endpoint classes, for each stage database in turn
# usage: step_record.sh BUILD_DIR WORK_DIR

build=$1
work=$2
if [ -z "$build" ] || [ -z "$work" ]; then
  echo "STEP FAIL: usage: step_record.sh BUILD_DIR WORK_DIR"
  exit 1
fi
if [ -z "$SONORA_MHZ" ]; then
  echo "STEP FAIL: SONORA_MHZ is not set"
  exit 1
fi
command -v openroad > /dev/null || { echo "STEP FAIL: openroad is not installed"; exit 1; }
mkdir -p "$work"
summary=$work/steps.txt
: > "$summary"
status=0

for stage in 3_place 4_cts 5_1_grt 6_final 8_final; do
  db=$build/$stage.odb
  if [ ! -r "$db" ]; then
    echo "STEP FAIL: cannot read $db" | tee -a "$summary"
    status=1
    continue
  fi

  # Worst slack and size
  for corner in slow fast; do
    log=$work/${stage}_$corner.log
    STEP_DB=$db STEP_CORNER=$corner openroad -no_splash -exit scripts/step_figures.tcl > "$log" 2>&1
    line=$(grep "^STEP " "$log")
    if [ -z "$line" ]; then
      echo "STEP FAIL: no figures for $stage at $corner, see $log" | tee -a "$summary"
      status=1
    else
      echo "$line" >> "$summary"
    fi
  done

  # Failing classes: setup in every mode at the slow corner, hold at the fast one
  for run in func:slow:setup capture:slow:setup shift:slow:setup func:fast:hold shift:fast:hold; do
    mode=${run%%:*}
    rest=${run#*:}
    corner=${rest%%:*}
    check=${rest#*:}
    report=$work/${stage}_${mode}_${corner}_$check.txt
    log=$work/${stage}_${mode}_${corner}_$check.log
    CLASS_DB=$db CLASS_MODE=$mode CLASS_CORNER=$corner CLASS_CHECK=$check CLASS_REPORT=$report \
      openroad -no_splash -exit scripts/endpoint_classes.tcl > "$log" 2>&1
    if [ ! -s "$report" ]; then
      echo "STEP FAIL: no class report for $stage $mode $corner $check, see $log" | tee -a "$summary"
      status=1
    else
      echo "CLASSES $stage: $(sed -n 2p "$report" | sed 's/^# //')" >> "$summary"
    fi
  done
done

cat "$summary"
exit $status
