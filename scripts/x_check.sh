#!/usr/bin/env bash
# ============================================================================
# x_check.sh: four-state reset check of the top level in Icarus
# ============================================================================
# Usage: scripts/x_check.sh [file_list]
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)

# Every control output after reset, and every register read after both of
# its resets
file_list=${1:-$repo/rtl/files.f}
build=$repo/build/xcheck
parameters=(-P xcheck_tb.REGISTER_READS=1)
expected=59
cell_models=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[[ -f $file_list ]] || fail "missing file list $file_list"
[[ -f $repo/model/fakeregfile_32x46.sv ]] || fail "missing model/fakeregfile_32x46.sv"
[[ -f $cell_models ]] || fail "missing kit cell models $cell_models"

# Source list
# Paths in the list are taken relative to the list itself, else to the
# repository root.
list_dir=$(cd "$(dirname "$file_list")" && pwd)
sources=("$repo/tests/xcheck_tb.sv")
while read -r line; do
  line=${line%%#*}
  line=${line%%//*}
  line=$(echo "$line" | xargs)
  [[ -z $line ]] && continue
  if [[ $line == /* && -f $line ]]; then
    sources+=("$line")
  elif [[ -f $list_dir/$line ]]; then
    sources+=("$list_dir/$line")
  elif [[ -f $repo/$line ]]; then
    sources+=("$repo/$line")
  else
    fail "cannot resolve '$line' in $file_list"
  fi
done < "$file_list"
sources+=("$repo/model/fakeregfile_32x46.sv" "$cell_models")

# Compile
# Icarus answers 'sorry' for the specify paths of the kit models, which it
# ignores, and for constant selects, where a process only wakes more often.
# Any other 'sorry' means a construct it does not simulate, so it fails.
iverilog -g2012 -s xcheck_tb "${parameters[@]}" -o "$build/xcheck.vvp" "${sources[@]}" > "$build/iverilog.log" 2>&1
status=$?
grep -v -E "sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)" \
  "$build/iverilog.log" > "$build/iverilog.filtered"
cat "$build/iverilog.filtered"
[[ $status -eq 0 ]] || fail "compilation failed"
if grep -q "sorry" "$build/iverilog.filtered"; then
  fail "construct not supported by Icarus"
fi

# Simulate
timeout 600 vvp -n "$build/xcheck.vvp" > "$build/vvp.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|UNKNOWN) |passed, " "$build/vvp.log"
[[ $status -eq 0 ]] || fail "simulation ended with status $status"

# The only other line allowed is the one that $finish prints
other=$(grep -v -E '^(PASS|FAIL|UNKNOWN) |^[0-9]+ passed, [0-9]+ failed$|: \$finish called at ' "$build/vvp.log")
if [[ -n $other ]]; then
  echo "$other" | head -n 10
  fail "unparsed lines in $build/vvp.log"
fi

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/vvp.log" | tail -n 1)
[[ -n $summary ]] || fail "no result line"
failed=$(echo "$summary" | awk '{print $3}')
passed=$(echo "$summary" | awk '{print $1}')
[[ $failed -eq 0 ]] || exit 1
[[ $passed -eq $expected ]] || fail "$passed passed where $expected are expected"
