#!/bin/bash
# Run the miss-heavy runs with other replay queue depths
#   tb/run_depths.sh [depth ...]     from the project root; default: 4 8 16
# The bench never overrides parameters, so each depth builds from a copy of the
# bank's top file with another default.

set -u
cd "$(dirname "$0")/.."
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
depths=(4 8 16)
if [ $# -gt 0 ]; then
  depths=("$@")
fi
runs=(replay_full misses random cases)

failed=0
for depth in "${depths[@]}"; do
  build=build/tb/depth_$depth
  mkdir -p "$build"

  # copy the bank with the new default depth
  sed -E "s/(parameter int REPLAY_DEPTH = )[0-9]+/\1$depth/" rtl/bank/asu_bank.sv > "$build/asu_bank.sv"
  if ! grep -q "REPLAY_DEPTH = $depth\$" "$build/asu_bank.sv"; then
    echo "depth $depth: REPLAY_DEPTH default not found in rtl/bank/asu_bank.sv"
    exit 1
  fi
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' |
    sed "s|^rtl/bank/asu_bank.sv\$|$build/asu_bank.sv|" > "$build/bench.f"
  ls macros/*.sv >> "$build/bench.f"

  echo "depth $depth: building in $build"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module asu_tb -Mdir "$build/obj" -o asu_tb \
    -f "$build/bench.f" -v "$cell_model" > "$build/build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "depth $depth: build failed, see $build/build.log"
    failed=$((failed + 1))
    continue
  fi

  for run in "${runs[@]}"; do
    log=$build/$run.log
    "$build/obj/asu_tb" +test=$run +period_ns=1.111 > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
    printf 'depth %-3s %-14s %s\n' "$depth" "$run" "$verdict"
    if [ "$verdict" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      grep -m 8 -E '^ERROR|^CASE .* FAIL' "$log" | sed 's/^/    /'
    fi
  done
done
echo "$failed failed"
[ $failed -eq 0 ]
