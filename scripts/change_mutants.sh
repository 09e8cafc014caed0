#!/bin/bash
# Mutants of a changed copy, each of which must make a bench run fail or hang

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
pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_limit_s=${RUN_LIMIT_S:-120}

fail() {
  echo "MUTANTS FAIL: $1"
  exit 1
}

for patch_file in "${patches[@]}"; do
  [ -f "$patch_file" ] || fail "mutant patch $patch_file missing"
done
[ -f "$source_dir/$design" ] || fail "$source_dir/$design missing"
for tool in verilator python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Design and bench from the json, one item a line. Paths are relative to
# the repository root, so they are read inside each copy.
# The design file names the source folder's files from the repository's
# root, and each copy holds them under its own root.
root_dir=$(pwd)
read_design() {
  python3 - "$1" "$2" "$root_dir" "$source_dir" << 'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
item = sys.argv[2]
root, source = sys.argv[3], sys.argv[4]


def local(paths):
    result = []
    for path in paths:
        full = os.path.realpath(os.path.join(root, path))
        if os.path.commonpath([full, source]) == source:
            path = os.path.relpath(full, source)
        result.append(path)
    return result


if item == "rtl":
    lines = local(design["files"])
elif item == "bench":
    lines = local(bench["files"])
elif item == "inc":
    lines = design.get("inc") or []
    lines += bench.get("inc") or []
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
# cells with their primitives.
models=("$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v")
macros=$(read_design "$source_dir/$design" macros) || fail "cannot read the macros of $design"
for macro in $macros; do
  models+=("$sram_dir/$macro.v")
done
models+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

# Copy the source into WORK/NAME and apply a patch. Status 0 when the
# copy differs from the source, 3 when the patch changes nothing.
prepare() {
  local copy=$1
  local patch_file=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  for part in rtl model tb designs; do
    [ -d "$source_dir/$part" ] || { echo "$source_dir/$part missing"; return 1; }
    cp -r "$source_dir/$part" "$copy/" || return 1
  done
  [ -z "$patch_file" ] && return 0

  if ! grep -q '^@@' "$patch_file"; then
    return 3
  fi
  patch -p1 -s -N --no-backup-if-mismatch -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 \
    || { cat "$copy/patch.log"; return 1; }
  local part
  for part in rtl model tb designs; do
    diff -rq "$source_dir/$part" "$copy/$part" > /dev/null || return 0
  done
  return 3
}

# Verilator build as a bench run is built: RTL files then bench files
build() {
  local copy=$1
  local rtl bench inc top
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
  (cd "$copy" && verilator --binary --timing -j 2 --top-module "$top" --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style --Mdir obj -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${includes[@]}" "${models[@]}" $rtl $bench) > "$copy/build.log" 2>&1 || return 1
  [ -x "$copy/obj/V$top" ] || return 1
}

# Every run of the bench in turn. Prints one line per failed run and
# returns 0 when all pass, 1 when one fails, 2 when one could not be judged.
run_bench() {
  local copy=$1
  local first_failure=${2:-}
  local top period runs
  top=$(cd "$copy" && read_design $design top) || return 2
  period=$(cd "$copy" && read_design $design period) || return 2
  runs=$(cd "$copy" && read_design $design runs) || return 2

  # A mutant's bench stops at its first failing run, so the runs that test
  # the reports go first
  if [ -n "$first_failure" ]; then
    runs=$( (echo "$runs" | grep -E '^\+test=(edges|report|reset_dsp)( |$)'; \
             echo "$runs" | grep -vE '^\+test=(edges|report|reset_dsp)( |$)') )
  fi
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
    if [ $verdict -ne 0 ] && [ -n "$first_failure" ]; then
      break
    fi
  done <<< "$runs"
  return $verdict
}

rm -rf "$work"
mkdir -p "$work"

# Unmutated copy
prepare "$work/unmutated" "" || fail "cannot copy $source_dir"
build "$work/unmutated" || fail "unmutated copy does not build, see $work/unmutated/build.log"
run_bench "$work/unmutated"
status=$?
[ $status -eq 2 ] && fail "unmutated copy could not be run"
[ $status -ne 0 ] && fail "unmutated copy does not pass its bench"
echo "unmutated: every run passes"

# Mutants, MUTANT_JOBS at a time. Each writes its verdict line to a file,
# and the lines are read back in the order of the patches.
mutant() {
  local patch_file=$1
  local name copy start status runs_failed seconds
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

  runs_failed=$(run_bench "$copy" first)
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 2 ]; then
    echo "error: bench could not be run ($seconds s)"
  elif [ $status -eq 1 ]; then
    echo "killed by $(echo "$runs_failed" | sed 's/^ *//' | paste -sd ';' -) ($seconds s)"
  else
    echo "survived: every run passes ($seconds s)"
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
if [ ${#survivors[@]} -eq 0 ] && [ ${#errors[@]} -eq 0 ] && [ "$killed" -eq "$total" ]; then
  echo "MUTANTS PASS: $killed of $total killed"
  exit 0
fi
echo "MUTANTS FAIL: $killed of $total killed, survived: ${survivors[*]:-none}, errors: ${errors[*]:-none}"
exit 1
