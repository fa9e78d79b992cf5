#!/usr/bin/env bash
# Build the top testbench with Verilator and run every entry of design.json's bench
# plusargs; a run passes when its last line is BENCH PASS. Usage: tests/run_bench.sh [OUT]
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/bench}
mkdir -p "$out/logs"

mapfile -t files < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["files"]+d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
period=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique --top-module wls_tb \
  -Mdir "$out/obj" -o bench -j 4 sim/*.sv "${files[@]}" > "$out/build.log" 2>&1 \
  || { grep -m5 "%Error" "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $run +period_ns=$period > "$out/logs/$name.log" 2>&1
  last=$(grep -v "^- \|^\s*$" "$out/logs/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass $name $(grep -h '^FIGURE' "$out/logs/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m3 'ERROR\|BENCH FAIL\|Assertion' "$out/logs/$name.log" | tr '\n' ' ')"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
