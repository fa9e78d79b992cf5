#!/usr/bin/env bash
# Build the top testbench with Verilator, with the RTL's assertions on, and run every entry
# of design.json's bench plusargs; a run passes when its last line is BENCH PASS and no
# assertion fails. Usage: tests/run_bench.sh [OUT]. BENCH_EXTRA names further files (a
# checker bound into the design) and BENCH_DEFINES their defines.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/bench}
mkdir -p "$out/logs"

mapfile -t files < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["files"]+d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
period=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique --top-module wls_tb \
  -Mdir "$out/obj" -o bench -j 4 ${BENCH_DEFINES:-} sim/*.sv "${files[@]}" ${BENCH_EXTRA:-} > "$out/build.log" 2>&1 \
  || { grep -m5 "%Error" "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $run +period_ns=$period > "$out/logs/$name.log" 2>&1
  last=$(grep -v "^- \|^\s*$\|^window: [0-9]* cycles checked" "$out/logs/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass $name $(grep -h '^FIGURE\|^window: ' "$out/logs/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m3 'ERROR\|BENCH FAIL\|Assertion\|window: .* outside' "$out/logs/$name.log" | tr '\n' ' ')"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
