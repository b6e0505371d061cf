#!/usr/bin/env bash
# Builds the top-level bench from a copy of rtl/, tb/ and model/ and runs it.
# Usage: eco_bench.sh SOURCE WORK [--design-runs] [PLUSARGS ...]
# Each PLUSARGS is one run, such as "+test=late_release +seed=2".
# --design-runs adds the runs that design.json lists for the bench.
# ECO_EXTRA_SOURCES names more files to build with the bench, such as a trace.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 2 ]; then
  echo "usage: eco_bench.sh SOURCE WORK [--design-runs] [PLUSARGS ...]"
  exit 2
fi
source_root=$(realpath "$1")
work=$2
shift 2
jobs=${ECO_JOBS:-3}

runs=()
for argument in "$@"; do
  if [ "$argument" = --design-runs ]; then
    while IFS= read -r plusargs; do
      runs+=("$plusargs")
    done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
  else
    runs+=("$argument")
  fi
done
if [ ${#runs[@]} -eq 0 ]; then
  echo "eco_bench: no run given"
  exit 2
fi

# The same file list as the bench's own build, taken from the copy
read -r period files <<< "$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"], " ".join(design["files"] + design["bench"]["files"]))
' design.json)"
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done
sources+=("$source_root"/tb/macros/*.sv "$source_root/tb/cells/asap7_cells.sv")
for file in ${ECO_EXTRA_SOURCES:-}; do
  sources+=("$(realpath "$file")")
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# The bench's own functions come out as one large file, which only the
# split into small functions lets the compiler take in parallel. The runs
# take seconds, so we build without optimization, a third of the time.
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module ipw_tb -o bench \
    --output-groups "$jobs" --output-split-cfuncs 1000 \
    -j "$jobs" --build-jobs "$jobs" -Mdir "$work/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "eco_bench: build failed, see $work/build.log"
  exit 1
fi
echo "eco_bench: built from $source_root in $(( $(date +%s) - start )) s"

# runs, a few at a time
run_one() {
  local work=$1 period=$2 plusargs=$3
  local name log status
  name=$(tr ' ' ',' <<< "${plusargs//+/}")
  log=$work/run.$name.log
  status=0
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m1 "^BENCH FAIL" "$log" || echo "exit $status, no BENCH PASS")"
  fi
}
export -f run_one

start=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ "$work" "$period" {} \
  | sort -k2 > "$work/summary.txt"
cat "$work/summary.txt"
echo "eco_bench: ${#runs[@]} runs in $(( $(date +%s) - start )) s, logs in $work"
! grep -q "^FAIL" "$work/summary.txt"
