#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

view=${1:?rtl or netlist}
work=${2:?work folder}
input=${3:-}
repo=${REPO_ROOT:?}
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
sim=$repo/tests/sim
start=$SECONDS

fail() {
    echo "xcheck $view: FAIL: $*"
    exit 1
}

# Check the tools
for tool in yosys iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/tage_rtl.v "$work"/xcheck.vvp "$work"/sim.log

case $view in
rtl)
    # Copy the design files, patched for a bad case
    mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")
    [[ ${#files[@]} -gt 0 ]] || fail "no RTL files in design.json"
    rm -rf "$work/src"
    for file in "${files[@]}"; do
        mkdir -p "$work/src/$(dirname "$file")"
        cp "$repo/$file" "$work/src/$file"
    done
    if [[ -n $input ]]; then
        [[ -f $input ]] || fail "no patch $input"
        echo "xcheck rtl: applying $input"
        patch -s -p1 -d "$work/src" < "$input" || fail "$input does not apply"
    fi

    # Elaborate without optimization
    # Icarus cannot compile this RTL directly (array patterns in constant
    # functions, variable indices into packed arrays), so Yosys elaborates it
    # into word-level Verilog first. Each if and case becomes a multiplexer,
    # so an unknown condition propagates rather than taking the else branch.
    echo "xcheck rtl: elaborating ${#files[@]} files with $(yosys -V)"
    (cd "$work/src" && yosys -q -l ../elaborate.log -p "read_slang --keep-hierarchy --top tage \
        --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeram_256x64 \
        ${files[*]} $sim/icg_model.v $sim/fakeram_256x64_x.sv; \
        setattr -unset init; hierarchy -top tage; proc; opt_clean; write_verilog -noattr ../tage_rtl.v") \
        > /dev/null 2>&1 || { tail -20 "$work/elaborate.log"; fail "elaboration failed, see $work/elaborate.log"; }
    grep -q '^module tage(' "$work/tage_rtl.v" || fail "elaboration wrote no module tage"
    sources=("$work/tage_rtl.v" "$sim/icg_model.v" "$sim/fakeram_256x64_x.sv")
    ;;
netlist)
    [[ -f $input ]] || fail "no netlist $input"
    python3 "$repo/flow/scripts/cell_models.py" "$kit" "$work/asap7_cells.v" --netlist "$input" \
        || fail "cell models incomplete"
    sources=("$input" "$work/asap7_cells.v" "$sim/fakeram_256x64_x.sv")
    ;;
*)
    fail "unknown view $view"
    ;;
esac

# Compile and simulate
echo "xcheck $view: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$work/xcheck.vvp" -s reset_x_tb "$sim/reset_x_tb.sv" "${sources[@]}" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
rc=0
timeout 1800 vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/sim.log" || rc=$?
[[ $rc -eq 0 ]] || fail "simulator stopped with status $rc"

# Judge the log
echo "xcheck $view: runtime $((SECONDS - start)) s"
summary=$(sed -n 's/^reset x: [0-9]* cycles, [0-9]* responses, [0-9]* updates taken, [0-9]* redirects, \([0-9]*\) errors$/\1/p' "$work/sim.log")
[[ -n $summary ]] || fail "the simulation gave no summary"
if [[ $summary -ne 0 ]] || grep -q '^ERROR' "$work/sim.log"; then
    fail "$summary unknown outputs, first in $(grep -m1 '^ERROR' "$work/sim.log" | sed 's/^ERROR //')"
fi
echo "xcheck $view: PASS, no unknown control output and no unknown response in a valid cycle"
