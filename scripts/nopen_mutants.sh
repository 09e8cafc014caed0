#!/bin/bash
# No-pen mutants on the main sources, each judged by every bench run and the own report tests

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCE WORK PATCH..." >&2
  echo "SOURCE holds rtl/, model/, tb/ and designs/sonora.json, WORK is emptied first" >&2
  echo "MUTANTS FAIL: no source, work folder or mutant given"
  exit 2
fi

source_dir=$(realpath -e "$1") || { echo "MUTANTS FAIL: source folder $1 missing"; exit 1; }
work=$(realpath -m "$2")
shift 2
patches=("$@")

design=designs/sonora.json
report_test=$(dirname "$(realpath -e "$0")")/../tests/report/report_test.sh
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_limit_s=${RUN_LIMIT_S:-120}
build_jobs=${BUILD_JOBS:-2}
export RUN_LIMIT_S=$run_limit_s BUILD_JOBS=$build_jobs

fail() {
  echo "MUTANTS FAIL: $1"
  exit 1
}

for patch_file in "${patches[@]}"; do
  [ -f "$patch_file" ] || fail "mutant patch $patch_file missing"
done
[ -f "$source_dir/$design" ] || fail "$source_dir/$design missing"
[ -x "$report_test" ] || fail "own report test $report_test missing"
for tool in verilator iverilog python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Design and bench from the json, one item a line, with paths relative to
# the folder that holds the json
read_design() {
  python3 - "$1" "$2" << 'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
item = sys.argv[2]
if item == "rtl":
    lines = design["files"]
elif item == "bench":
    lines = bench["files"]
elif item == "inc":
    lines = (design.get("inc") or []) + (bench.get("inc") or [])
elif item == "macros":
    lines = design.get("macros") or []
elif item == "runs":
    lines = bench["plusargs"]
elif item == "period":
    lines = [str(design["clocks"][0]["period_ns"])]
elif item == "top":
    lines = [bench["top"]]
else:
    sys.exit("unknown item " + item)
if not lines and item in ("rtl", "bench", "runs"):
    sys.exit("no " + item + " in the design")
print("\n".join(lines))
EOF
}

# Kit models: every SRAM macro with its behavioural core, and the standard
# cells with their primitives
models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v")
macros=$(read_design "$source_dir/$design" macros) || fail "cannot read the macros of $design"
for macro in $macros; do
  models+=("$sram_dir/$macro.v")
done
models+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

# Copy the sources into WORK/NAME and apply a patch. Status 0 when the copy
# differs from the sources, 3 when the patch changes nothing.
prepare() {
  local copy=$1
  local patch_file=$2
  local part
  rm -rf "$copy"
  mkdir -p "$copy"
  for part in rtl model tb designs; do
    [ -d "$source_dir/$part" ] || { echo "$source_dir/$part missing"; return 1; }
    cp -r "$source_dir/$part" "$copy/" || return 1
  done
  [ -z "$patch_file" ] && return 0

  grep -q '^@@' "$patch_file" || return 3
  patch -p1 -s -N --no-backup-if-mismatch -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 \
    || { cat "$copy/patch.log"; return 1; }
  for part in rtl model tb designs; do
    diff -rq "$source_dir/$part" "$copy/$part" > /dev/null || return 0
  done
  return 3
}

# Verilator build of the bench as the sign-off builds it, RTL files first
build() {
  local copy=$1
  local rtl bench inc top folder file
  rtl=$(cd "$copy" && read_design $design rtl) || return 1
  bench=$(cd "$copy" && read_design $design bench) || return 1
  inc=$(cd "$copy" && read_design $design inc) || return 1
  top=$(cd "$copy" && read_design $design top) || return 1
  for file in $rtl $bench; do
    [ -f "$copy/$file" ] || { echo "$copy/$file missing"; return 1; }
  done
  local includes=()
  for folder in $inc; do
    includes+=("-I$folder")
  done
  # Unoptimized C++ builds in a tenth of the time, and the runs stay short
  (cd "$copy" && verilator --binary --timing -j "$build_jobs" --top-module "$top" --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style --Mdir obj -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${includes[@]}" "${models[@]}" $rtl $bench) > "$copy/build.log" 2>&1 || return 1
  [ -x "$copy/obj/V$top" ] || return 1
}

# Every run of the bench, each to its end. Prints one line per failed run
# and returns 0 when all pass, 1 when one fails, 2 when one could not be run.
run_bench() {
  local copy=$1
  local top period runs
  top=$(cd "$copy" && read_design $design top) || return 2
  period=$(cd "$copy" && read_design $design period) || return 2
  runs=$(cd "$copy" && read_design $design runs) || return 2
  local binary=$copy/obj/V$top
  [ -x "$binary" ] || { echo "  bench binary $binary missing"; return 2; }
  mkdir -p "$copy/logs"

  local verdict=0
  local plusargs
  while IFS= read -r plusargs; do
    local name log status last
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$copy/logs/$name.log
    # shellcheck disable=SC2086
    (cd "$copy" && timeout "$run_limit_s" "$binary" $plusargs +period_ns=$period) > "$log" 2>&1
    status=$?

    # Verilator's own closing lines start with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 126 ] || [ $status -eq 127 ] || [ ! -s "$log" ]; then
      echo "  $name: could not run (status $status)"
      return 2
    elif [ $status -eq 124 ]; then
      echo "  $name: time-out after $run_limit_s s"
      verdict=1
    elif [ $status -ne 0 ]; then
      echo "  $name: exit status $status"
      verdict=1
    elif grep -q 'BENCH FAIL' "$log"; then
      echo "  $name: BENCH FAIL"
      verdict=1
    elif grep -qE '^%Error|Assertion failed' "$log"; then
      echo "  $name: error or failed assertion"
      verdict=1
    elif [ "$last" != "BENCH PASS" ]; then
      echo "  $name: last line '$last'"
      verdict=1
    fi
  done <<< "$runs"
  return $verdict
}

# The own report tests on a copy. Prints the names of the failed benches
# (rpt_if, sonora) and returns as the test does: 0 pass, 1 fail, 2 not run.
run_own() {
  local copy=$1
  "$report_test" "$copy" "$copy/report" > "$copy/report.log" 2>&1
  local status=$?
  grep -E '^(rpt_if|sonora): REPORT FAIL' "$copy/report.log" | cut -d: -f1 | sort -u | sed 's/^/own /'
  return $status
}

rm -rf "$work"
mkdir -p "$work"

# Unmutated copy
start=$(date +%s)
prepare "$work/unmutated" "" || fail "cannot copy $source_dir"
build "$work/unmutated" || fail "unmutated copy does not build, see $work/unmutated/build.log"
run_bench "$work/unmutated"
status=$?
[ $status -eq 2 ] && fail "unmutated copy could not be run"
[ $status -ne 0 ] && fail "unmutated copy does not pass its bench"
run_own "$work/unmutated" > /dev/null
status=$?
[ $status -ne 0 ] && fail "unmutated copy does not pass the own report tests, see $work/unmutated/report.log"
echo "unmutated: every bench run and both own report tests pass ($(( $(date +%s) - start )) s)"

# Mutants, MUTANT_JOBS at a time. Each writes its verdict line to a file,
# and the lines are read back in the order of the patches.
mutant() {
  local patch_file=$1
  local name copy start status bench_status own_status bench_failed own_failed seconds killers
  name=$(basename "$patch_file" .patch)
  copy=$work/$name
  start=$(date +%s)

  prepare "$copy" "$patch_file" > "$work/$name.prepare.log" 2>&1
  status=$?
  if [ $status -eq 3 ]; then
    echo "survived: the patch changes nothing"
    return
  elif [ $status -ne 0 ]; then
    echo "error: patch does not apply (see $work/$name.prepare.log)"
    return
  fi
  if ! build "$copy"; then
    echo "error: does not build (see $copy/build.log)"
    return
  fi

  bench_failed=$(run_bench "$copy")
  bench_status=$?
  own_failed=$(run_own "$copy")
  own_status=$?
  seconds=$(( $(date +%s) - start ))
  killers=$( (echo "$bench_failed" | grep -v '^$' | sed 's/^ *//'; echo "$own_failed" | grep -v '^$') \
             | paste -sd ';' - | sed 's/;/; /g')
  if [ $bench_status -eq 2 ] || [ $own_status -eq 2 ]; then
    echo "error: a run could not be judged ($seconds s): ${killers:-none failed}"
  elif [ $bench_status -eq 1 ] || [ $own_status -eq 1 ]; then
    echo "killed by $killers ($seconds s)"
  else
    echo "survived: every bench run and both own report tests pass ($seconds s)"
  fi
}

jobs_limit=${MUTANT_JOBS:-8}
for patch_file in "${patches[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
    wait -n
  done
  mutant "$patch_file" > "$work/$(basename "$patch_file" .patch).verdict" 2>&1 &
done
wait

killed=0
survivors=()
errors=()
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  verdict=$(cat "$work/$name.verdict" 2>/dev/null)
  echo "$name: ${verdict:-error: no verdict}"
  case $verdict in
    killed*) killed=$((killed + 1)) ;;
    survived*) survivors+=("$name") ;;
    *) errors+=("$name") ;;
  esac
done

total=${#patches[@]}
seconds=$(( $(date +%s) - start ))
if [ ${#survivors[@]} -eq 0 ] && [ ${#errors[@]} -eq 0 ] && [ "$killed" -eq "$total" ]; then
  echo "MUTANTS PASS: $killed of $total killed ($seconds s)"
  exit 0
fi
echo "MUTANTS FAIL: $killed of $total killed, survived: ${survivors[*]:-none}, errors: ${errors[*]:-none} ($seconds s)"
exit 1
