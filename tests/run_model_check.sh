#!/usr/bin/env bash
# ============================================================================
# run_model_check.sh: build and run the reference model check
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
mkdir -p "$build"

# Regenerate and compare the cases
rm -rf "$build/cases"
python3 "$root/scripts/exact_cases.py" --output "$build/cases"
for generated in "$build"/cases/*.txt; do
  if ! cmp "$generated" "$root/tests/cases/$(basename "$generated")"; then
    echo "tests/cases/$(basename "$generated") differs from its generator"
    exit 1
  fi
done

# Build
verilator --binary --timing -j 4 \
  --top-module model_check_tb \
  -Mdir "$build/obj" \
  "$root/model/aniso_model_pkg.sv" \
  "$root/tests/model_check_tb.sv"

# Run
"$build/obj/Vmodel_check_tb" +cases="$root/tests/cases"
