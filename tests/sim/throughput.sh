#!/usr/bin/env bash
# Update throughput under full lookup load

set -euo pipefail

work=${1:?work folder}
repo=${REPO_ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
sim=$repo/tests/sim
start=$SECONDS

fail() {
    echo "throughput: FAIL: $*"
    exit 1
}

# Check the tools
for tool in verilator python3 timeout; do
    command -v $tool >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/logs"
mkdir -p "$work/logs"

# Collect the sources
mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")
[[ ${#files[@]} -gt 0 ]] || fail "no RTL files in design.json"
sources=()
for file in "${files[@]}"; do
    sources+=("$repo/$file")
done
sources+=("$repo/model/tage_model.sv" "$repo/tb/fakeram_256x64.sv" "$sim/icg_model.v" "$sim/throughput_tb.sv")

# Narrow the run with THROUGHPUT_TABLES, THROUGHPUT_CASES or THROUGHPUT_SEEDS
table_counts=${THROUGHPUT_TABLES:-"8 12"}
cases=${THROUGHPUT_CASES:-"side70 side80 side90 side100 loop1 loop2 loop3 loop4 loop5 loop6 loop7 loop8 balanced"}
seeds=${THROUGHPUT_SEEDS:-"$(seq -s " " 1 20)"}

# Build one bench for each table count
declare -A built
for tables in $table_counts; do
    echo "throughput: building the bench for $tables tables with $(verilator --version)"
    rm -rf "$work/obj_t$tables"
    if verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module throughput_tb \
        -GTABLES="$tables" --Mdir "$work/obj_t$tables" -o throughput_tb "${sources[@]}" \
        > "$work/build_t$tables.log" 2>&1; then
        built[$tables]=1
    else
        tail -20 "$work/build_t$tables.log"
        echo "throughput: build failed for $tables tables, see $work/build_t$tables.log"
    fi
done
echo "throughput: builds done after $((SECONDS - start)) s"

# Run every case, four at a time
run_case() {
    local tables=$1 name=$2 seed=$3
    local log=$work/logs/${name}_t${tables}_s${seed}.log
    local rc=0
    timeout 300 "$work/obj_t$tables/throughput_tb" +case="$name" +seed="$seed" > "$log" 2>&1 || rc=$?
    echo $rc > "$log.rc"
    echo "throughput: $name, $tables tables, seed $seed finished with status $rc"
}

running=0
for tables in $table_counts; do
    [[ -n ${built[$tables]:-} ]] || continue
    for name in $cases; do
        for seed in $seeds; do
            if [[ $running -ge 4 ]]; then
                wait -n || true
                running=$((running - 1))
            fi
            run_case "$tables" "$name" "$seed" &
            running=$((running + 1))
        done
    done
done
wait || true

# Judge each run
# Cases side* and loop* must take one packet in 3 cycles or faster, and no case
# may take a lookup's banks for an update (a steal cycle).
figure() {
    sed -n "s/^FIGURE ${1}_${2} //p" "$3" | tail -1
}

summary=$work/summary.txt
row() {
    printf '%-9s %6s %4s %14s %8s %8s  %s\n' "$@" | tee -a "$summary"
}

passed=0
missed=0
broken=0
rm -f "$summary"
row case tables seed cycles/update stolen% dropped verdict
for tables in $table_counts; do
    for name in $cases; do
        for seed in $seeds; do
            label=${name}_t${tables}
            log=$work/logs/${name}_t${tables}_s${seed}.log
            problem=""
            if [[ -z ${built[$tables]:-} ]]; then
                problem="build failed, see $work/build_t$tables.log"
            elif [[ ! -f $log.rc ]]; then
                problem="no run"
            elif [[ $(cat "$log.rc") -ne 0 ]]; then
                problem="bench stopped with status $(cat "$log.rc")"
            elif grep -q '^watchdog' "$log"; then
                problem="watchdog"
            elif grep -q '^MISMATCH' "$log"; then
                count=$(sed -n 's/^RUN COMPLETE \([0-9]*\) mismatches.*/\1/p' "$log")
                problem="${count:-some} model mismatches"
            elif grep -q '^ERROR' "$log"; then
                problem=$(grep -m1 '^ERROR' "$log")
            elif ! grep -q '^RUN PASS$' "$log"; then
                problem="no RUN PASS line"
            fi
            declare -A value=()
            if [[ -z $problem ]]; then
                for key in update_interval_cycles stolen_lookup_pct packets_dropped window_cycles \
                           packets_taken stolen_lookups offer_idle_cycles; do
                    value[$key]=$(figure "$key" "$label" "$log")
                    if [[ -z ${value[$key]} ]]; then
                        problem="no FIGURE ${key}_${label}"
                        break
                    fi
                done
            fi
            if [[ -n $problem ]]; then
                [[ -f $log.rc ]] && problem="$problem, see $log"
                row "$name" "$tables" "$seed" - - - "ERROR ($problem)"
                broken=$((broken + 1))
                continue
            fi

            reasons=""
            if [[ $name != balanced ]] && (( ${value[window_cycles]} > 3 * ${value[packets_taken]} )); then
                reasons="${value[update_interval_cycles]} > 3.00 cycles an update"
            fi
            if (( ${value[stolen_lookups]} > 0 )); then
                reasons="${reasons:+$reasons, }${value[stolen_lookups]} lookups in steal cycles"
            fi
            rate=${value[update_interval_cycles]}
            if (( ${value[offer_idle_cycles]} > 0 )); then
                rate="$rate (offered)"
            fi
            if [[ -z $reasons ]]; then
                verdict=PASS
                passed=$((passed + 1))
            else
                verdict="MISS ($reasons)"
                missed=$((missed + 1))
            fi
            row "$name" "$tables" "$seed" "$rate" "${value[stolen_lookup_pct]}" "${value[packets_dropped]}" "$verdict"
        done
    done
done

echo "throughput: $((passed + missed + broken)) runs, $passed PASS, $missed MISS, $broken could not run, $((SECONDS - start)) s"
echo "throughput: '(offered)' marks a run whose offer queue ran empty, so its figure shows the offered rate"
if [[ $missed -gt 0 || $broken -gt 0 ]]; then
    echo "throughput: FAIL, $missed runs miss one update in 3 cycles with no stolen lookup, $broken could not run"
    exit 1
fi
echo "throughput: PASS"
