#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

db=${1:?database}
work=${2:?work folder}
case_file=${3:-}
repo=${REPO_ROOT:?}
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
    echo "scan-sim: FAIL: $*"
    exit 1
}

# Check the inputs and tools
for tool in openroad iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "missing tool $tool"
done
[[ -f $db ]] || fail "no database $db"
[[ -d $kit ]] || fail "no cell models under $kit"
[[ -z $case_file || -f $case_file ]] || fail "no case $case_file"
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/tage.v "$work"/chains.txt "$work"/scan.vvp "$work"/sim.log

# Write the netlist and chain list
echo "scan-sim: netlist and chains from $db${case_file:+ with $case_file}"
IN_DB=$db NETLIST=$work/tage.v CHAINS=$work/chains.txt SCAN_CASE=$case_file \
    openroad -exit -no_splash -threads 8 "$repo/flow/scripts/scan_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; fail "netlist not written, see $work/netlist.log"; }
grep '^\(scan netlist\|case\):' "$work/netlist.log" || true
[[ -s $work/tage.v && -s $work/chains.txt ]] || fail "openroad left no netlist or chain list"

# Generate the cell models
python3 "$repo/flow/scripts/cell_models.py" "$kit" "$work/asap7_cells.v" --netlist "$work/tage.v" \
    || fail "cell models incomplete"

# Compile and shift
echo "scan-sim: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb "$repo/tests/sim/scan_shift_tb.sv" "$work/tage.v" \
    "$work/asap7_cells.v" "$repo/tb/fakeram_256x64.sv" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
echo "scan-sim: compiled in $((SECONDS - start)) s, shifting"
period=$(sed -n 's/^set period \([0-9]*\)$/\1/p' "$repo/constraints/shift.sdc")
[[ -n $period ]] || fail "no scan clock period in constraints/shift.sdc"
rc=0
timeout 1800 vvp -n "$work/scan.vvp" +chains="$work/chains.txt" +period_ps="$period" 2>&1 | tee "$work/sim.log" || rc=$?
[[ $rc -eq 0 ]] || fail "simulator stopped with status $rc"

# Judge the log
passed=$(grep -c '^PASS chain ' "$work/sim.log" || true)
failed=$(grep -c '^FAIL chain ' "$work/sim.log" || true)
summary=$(sed -n 's/^scan shift: \([0-9]*\) of \([0-9]*\) chains pass$/\1 \2/p' "$work/sim.log")
echo "scan-sim: runtime $((SECONDS - start)) s"
[[ -n $summary ]] || fail "the simulation gave no summary"
read -r summary_passed chains <<< "$summary"
if [[ $failed -ne 0 || $passed -ne $chains || $summary_passed -ne $chains ]]; then
    fail "$failed of $chains chains do not deliver their pattern: $(grep -o '^FAIL chain [0-9]*' "$work/sim.log" | sed 's/FAIL //' | paste -sd, -)"
fi
echo "scan-sim: PASS, $chains of $chains chains deliver their pattern"
