#!/usr/bin/env bash
# ============================================================================
# run_unit.sh: build and run the arithmetic unit testbenches
# ============================================================================
# Usage: tests/unit/run_unit.sh [rtl_directory]
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$repo/rtl}" && pwd)
build=$repo/build/unit/$(echo "$rtl" | sed 's|^/||; s|/|_|g')
mkdir -p "$build"

total_passed=0
total_failed=0

# Record one run from its result line; a missing line counts as a failure
record() {
  local log=$1
  local status=$2
  local summary
  summary=$(grep -E "^[A-Za-z_ =0-9]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [[ -z $summary ]]; then
    echo "$log: no result line"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "$summary"
  total_passed=$((total_passed + $(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  total_failed=$((total_failed + $(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')))
  if [[ $status -ne 0 ]]; then
    echo "$log: exit status $status"
    total_failed=$((total_failed + 1))
  fi
}

# Build one bench; a build failure counts as a failure
build_bench() {
  local name=$1
  shift
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1ps --Mdir "$build/$name" -o "$name" "$@" \
      > "$build/$name.build.log" 2>&1; then
    tail -n 30 "$build/$name.build.log"
    echo "$name: build failed"
    total_failed=$((total_failed + 1))
    return 1
  fi
  return 0
}

# ============================================================================
# Generated table
# ============================================================================

python3 "$repo/scripts/gen_reciprocal_table.py" --output "$build/reciprocal_table.sv" > "$build/table.log" 2>&1
if [[ $? -ne 0 ]] || ! cmp -s "$build/reciprocal_table.sv" "$rtl/reciprocal_table.sv"; then
  cat "$build/table.log"
  echo "$rtl/reciprocal_table.sv differs from its generator"
  total_failed=$((total_failed + 1))
fi

# ============================================================================
# Probe product
# ============================================================================

if build_bench probe_product_tb --top-module probe_product_tb \
    "$rtl/probe_product.sv" "$repo/tests/unit/probe_product_tb.sv"; then
  "$build/probe_product_tb/probe_product_tb" +cases="$repo/tests/cases/product_cases.txt" \
    > "$build/probe_product_tb.log" 2>&1
  record "$build/probe_product_tb.log" $?
fi

# ============================================================================
# Normalizer, two, three and four lanes
# ============================================================================

for channels in 2 3 4; do
  name=normalizer_tb_$channels
  if build_bench "$name" --top-module normalizer_tb -GNORM_CHANNELS=$channels \
      "$rtl/clock_gate.sv" "$rtl/reciprocal_table.sv" "$rtl/normalizer.sv" "$repo/tests/unit/normalizer_tb.sv"; then
    "$build/$name/$name" +cases="$repo/tests/cases/normalize_cases.txt" > "$build/$name.log" 2>&1
    record "$build/$name.log" $?
  fi
done

grep -h "^FAIL" "$build"/*.log 2>/dev/null | head -n 20

echo "$total_passed passed, $total_failed failed"
[[ $total_failed -eq 0 ]]
