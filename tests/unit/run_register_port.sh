#!/usr/bin/env bash
# ============================================================================
# run_register_port.sh: build and run the register port testbench
# ============================================================================
# Usage: tests/unit/run_register_port.sh [rtl_directory]
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$repo/rtl}" && pwd)
build=$repo/build/rtl_reg/$(echo "$rtl" | sed 's|^/||; s|/|_|g')
mkdir -p "$build"

sources=(
  "$rtl/synchronizer.sv"
  "$rtl/register_file.sv"
  "$rtl/register_chain.sv"
  "$repo/tests/unit/register_port_instance.sv"
  "$repo/tests/unit/register_port_tb.sv"
)
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing source $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1ps \
  --top-module register_port_tb --Mdir "$build/obj" -o register_port_tb \
  "${sources[@]}" > "$build/verilator.log" 2>&1 || {
  tail -n 30 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
}
grep -E "^%Warning" "$build/verilator.log" | grep -v "tests/unit" || true

status=0
"$build/obj/register_port_tb" +verilator+seed+1 > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -n 1 || true)
if [[ -z $summary ]]; then
  echo "no result line"
  exit 1
fi
failed=$(echo "$summary" | awk '{print $3}')
if [[ $status -ne 0 || $failed -ne 0 ]]; then
  exit 1
fi
