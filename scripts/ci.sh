#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh
# Landing checks: bench, mutants, synthesis, lane placement
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

for tool in signoff yosys openroad sta verilator iverilog python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Each step writes its log and a status file. Steps in one group run in
# order, and the three groups run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$OUT/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > "$OUT/$name.status"
  fi
}

function_top() {
  step function_felting_cpe signoff run signoff/felting_cpe.toml -j 6 \
    --only lock,design,bench,mutants,coverage --out "$OUT/signoff_felting_cpe"
}

function_partitions() {
  step model python3 -m unittest discover -s tests -p 'test_*.py'
  for level in cpe_lane cpe_exchange; do
    step "function_$level" signoff run "signoff/$level.toml" -j 2 \
      --only lock,design,bench --out "$OUT/signoff_$level"
  done
  step latency make check-latency
  step lane_bench make check-lane_bench
}

flow() {
  step flow make ci-flow THREADS=4
  step four_state make check-four_state
  step early_cpe_lane signoff run signoff/cpe_lane.toml -j 4 \
    --early build/cpe_lane/4_place.odb --out "$OUT/early_cpe_lane"
  step early_cpe_exchange signoff run signoff/cpe_exchange.toml -j 4 \
    --early build/cpe_exchange/1_synth.v --out "$OUT/early_cpe_exchange"
  step early_felting_cpe signoff run signoff/felting_cpe.toml -j 4 \
    --early build/felting_cpe/1_synth.v --out "$OUT/early_felting_cpe"
}

function_top &
function_partitions &
flow &
wait

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

passed=0
failed=0
for status in "$OUT"/*.status; do
  cat "$status"
  if grep -q '^PASS' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    name=$(basename "$status" .status)
    echo "---- end of $OUT/$name.log"
    tail -n 30 "$OUT/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
