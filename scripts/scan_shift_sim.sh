#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh: scan shift through one instance and a column
# ============================================================================
# Usage: scripts/scan_shift_sim.sh [database]   (default build/flow/3_3_placed.odb)
#        SCAN_NETLIST=file.v simulates that netlist instead of the database's
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$repo/build/flow/3_3_placed.odb}
netlist=${SCAN_NETLIST:-}
chain_report=${SCAN_CHAIN_REPORT:-$repo/build/flow/reports/scan_chain.txt}
simulator=${SCAN_SIMULATOR:-verilator}
build=${SCAN_BUILD:-$repo/build/checks/scan}
cell_models=/opt/orfs/flow/platforms/asap7/verilog/stdcell
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]] && exit 0
  exit 1
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
  finish
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
mkdir -p "$build"
command -v openroad > /dev/null || fail "openroad not found"
case $simulator in
  verilator) command -v verilator > /dev/null || fail "verilator not found" ;;
  icarus)    command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found" ;;
  *)         fail "unknown simulator $simulator" ;;
esac
[[ -f $chain_report ]] || fail "missing chain report $chain_report"
[[ -f $repo/model/fakeregfile_32x46.sv ]] || fail "missing model/fakeregfile_32x46.sv"
models=()
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [[ -f $cell_models/asap7sc7p5t_$file.v ]] || fail "missing kit cell models asap7sc7p5t_$file.v"
  models+=("$cell_models/asap7sc7p5t_$file.v")
done

# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------
# Fill, tap and decap cells are left out. An instance named like a net is
# renamed, because Verilog keeps both in one name space (the scan enable tile
# buffers share their output net's name).
if [[ -z $netlist ]]; then
  [[ -f $database ]] || fail "missing database $database"
  netlist=$build/aniso_accumulator.v
  rm -f "$netlist"
  cat > "$build/write_netlist.tcl" << TCL
read_db \$::env(NETLIST_DB)
set block [ord::get_db_block]
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set name [\$master getName]
    if {[\$master isFiller] || [string match FILLER* \$name] || [string match TAPCELL* \$name] || [string match DECAP* \$name]} {
      lappend removed \$name
    }
  }
}
set renamed 0
foreach inst [\$block getInsts] {
  if {[\$block findNet [\$inst getName]] ne "NULL"} {
    \$inst rename "[\$inst getName]_cell"
    incr renamed
  }
}
puts "renamed_instances: \$renamed"
write_verilog -remove_cells \$removed \$::env(NETLIST_FILE)
TCL
  NETLIST_DB=$database NETLIST_FILE=$netlist openroad -threads 4 -no_init -exit "$build/write_netlist.tcl" \
    > "$build/write_netlist.log" 2>&1 < /dev/null
  status=$?
  grep "^renamed_instances: " "$build/write_netlist.log"
  [[ $status -eq 0 && -s $netlist ]] || fail "write_verilog failed, see $build/write_netlist.log"
fi
[[ -f $netlist ]] || fail "missing netlist $netlist"
echo "netlist: $netlist"

# ----------------------------------------------------------------------------
# Chain from the stitching record
# ----------------------------------------------------------------------------
# The record lists scan_in, every chain element and scan_out. Each SDFH flop
# inverts (QN only), the two lockup latches do not.
elements=$(grep -c -v -E "^scan_(in|out)$" "$chain_report")
latches=$(grep -c -E "^scan_lockup_" "$chain_report")
flops=$((elements - latches))
netlist_flops=$(grep -c -E "^ *SDFHx[0-9]+_ASAP7_75t_(S?L|R) " "$netlist")
echo "chain_flops: $flops"
echo "lockup_latches: $latches"
echo "netlist_scan_flops: $netlist_flops"
[[ $latches -eq 2 ]] || fail "$latches lockup latches in $chain_report, 2 expected"
[[ $flops -gt 0 && $flops -eq $netlist_flops ]] || fail "$flops chain flops recorded, $netlist_flops scan flops in the netlist"

# ----------------------------------------------------------------------------
# Cell names
# ----------------------------------------------------------------------------
# The kit models only its RVT cells. Chain flops and latches of every
# threshold take their LVT names for the wrappers in tests/scan/scan_cells.sv,
# every other cell is renamed to its RVT twin of the same function.
sed -E \
  -e '/^ *(SDFHx[0-9]|DLLx[0-9])_ASAP7_75t_(S?L|R) /{s/_ASAP7_75t_(SL|R) /_ASAP7_75t_L /;b' -e '}' \
  -e 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' \
  "$netlist" > "$build/netlist_rvt.v"
sources=("$repo/tests/scan/scan_shift_tb.sv" "$repo/tests/scan/scan_cells.sv" "$build/netlist_rvt.v"
         "$repo/model/fakeregfile_32x46.sv" "${models[@]}")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# One run shifts a column of four instances. The first scan_out is checked
# over a full load and unload of one chain, the last over 1,024 bits.
echo "simulator: $simulator"
log=$build/simulation.log
start=$(date +%s)
if [[ $simulator == verilator ]]; then
  rm -rf "$build/verilator"
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module scan_shift_tb -GINSTANCES=4 -GCHAIN_FLOPS="$flops" -GINVERSIONS="$flops" -GCOMPARED=1024 \
    -Mdir "$build/verilator" -o simulation "${sources[@]}" > "$build/compile.log" 2>&1 \
    || fail "compilation, see $build/compile.log"
  echo "compile_time_s: $(($(date +%s) - start))"
  start=$(date +%s)
  timeout 3600 "$build/verilator/simulation" > "$log" 2>&1
  status=$?
else
  iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.INSTANCES=4 -P scan_shift_tb.CHAIN_FLOPS="$flops" \
    -P scan_shift_tb.INVERSIONS="$flops" -P scan_shift_tb.COMPARED=1024 \
    -o "$build/simulation.vvp" "${sources[@]}" > "$build/compile.log" 2>&1 \
    || fail "compilation, see $build/compile.log"
  echo "compile_time_s: $(($(date +%s) - start))"
  start=$(date +%s)
  timeout 36000 vvp -n "$build/simulation.vvp" > "$log" 2>&1
  status=$?
fi
echo "run_time_s: $(($(date +%s) - start))"
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $log"

# Result
# The simulators add their own line at $finish. Any other line is unexpected.
grep -E "^[a-z_]+: |^(PASS|FAIL) " "$log"
other=$(grep -v -E "^[a-z_]+: |^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$|\\\$finish|^- " "$log" | grep -c .)
[[ $other -eq 0 ]] || fail "$other unparsed lines in $log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
[[ -n $summary ]] || fail "no result line in $log"
passed=$(echo "$summary" | awk '{print $1}')
failed=$(echo "$summary" | awk '{print $3}')
[[ $passed -eq 3 ]] || failed=$((failed + 1))
finish
