#!/bin/bash
# Build the testbench with Verilator and run every run
#   tb/run_bench.sh [run ...]     from the project root; default: all runs
#   BENCH_DIR=DIR and BENCH_FILES=LIST choose the build folder and the file list
#   BENCH_PLUSARGS="+revision=eco" adds plusargs to every run

set -u
cd "$(dirname "$0")/.."
bench_dir=${BENCH_DIR:-build/tb}
build=$bench_dir/obj
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=(workload same_address latency misses replay_full axi credits core_reset ring random hotspot cases)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# every case file must be listed for the cases run
for file in tests/cases/*.case; do
  name=$(basename "$file" .case)
  if ! grep -qx "$name" tests/cases/cases.list; then
    echo "tests/cases/cases.list does not name $name"
    exit 1
  fi
done

# design and bench files as design.json lists them, with the macro models
echo "building the testbench in $build"
mkdir -p "$build"
if [ -n "${BENCH_FILES:-}" ]; then
  cp "$BENCH_FILES" "$bench_dir/bench.f"
else
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > "$bench_dir/bench.f"
  ls macros/*.sv >> "$bench_dir/bench.f"
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module asu_tb -Mdir "$build" -o asu_tb \
  -f "$bench_dir/bench.f" -v "$cell_model" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$bench_dir/$run.log
  "$build/asu_tb" +test=$run ${BENCH_PLUSARGS:-} +period_ns=1.111 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
  printf '%-14s %s\n' "$run" "$verdict"
  grep -E '^(FIGURE|CASE) ' "$log" | sed 's/^/    /'
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed=$((failed + 1)); grep -m 8 '^ERROR' "$log" | sed 's/^/    /' ;;
  esac
done
finish=$(date +%s.%N)
printf '%d runs, %d failed, %.1f s\n' "${#runs[@]}" "$failed" "$(echo "$finish - $start" | bc)"
[ $failed -eq 0 ]
