#!/usr/bin/env bash
# Allocation target proof
set -euo pipefail
cd "$(dirname "$0")"

# Check the tools
for tool in sby yosys yosys-smtbmc z3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

out=../../build/formal
mkdir -p "$out/useful_ignored" "$out/hit_ignored"

# Build the two engines that must fail
# Each drops one condition from the allocation candidate in a copy of the engine.
engine=../../rtl/tage_update_engine.sv
sed 's/ & (result_useful\[(t\*SLOTS+s)\*USEFUL_BITS +: USEFUL_BITS\] == 2'"'"'d0)//' \
  "$engine" > "$out/useful_ignored/tage_update_engine.sv"
sed 's/ & above_provider\[s\]\[t\] & (result_useful/ \& (result_useful/' \
  "$engine" > "$out/hit_ignored/tage_update_engine.sv"
for variant in useful_ignored hit_ignored; do
  if cmp -s "$engine" "$out/$variant/tage_update_engine.sv"; then
    echo "$variant: the candidate condition was not found in $engine"
    exit 1
  fi
done

passed=0
failed=0

# Run one task and compare its verdict and failed assertion
run_task() {
  local task=$1 verdict=$2 assertion=${3:-}
  local dir=$out/alloc_target_$task
  echo "$task: running"
  sby -f -d "$dir" alloc_target.sby "$task" > "$dir.log" 2>&1 || true
  local status
  status=$(awk '{print $1}' "$dir/status" 2>/dev/null || echo ERROR)
  if [[ $status != "$verdict" ]]; then
    echo "$task: $status, expected $verdict (see $dir.log)"
    failed=$((failed + 1))
    return
  fi
  if [[ -n $assertion ]] && ! grep -q "failed assertion .*\.$assertion at" "$dir.log"; then
    echo "$task: failed, but not on $assertion (see $dir.log)"
    failed=$((failed + 1))
    return
  fi
  grep -E "Temporal induction successful|reached cover statement|failed assertion" "$dir.log" | sed -n 1p
  echo "$task: $status as expected"
  passed=$((passed + 1))
}

run_task proof PASS
run_task reach PASS
run_task useful_ignored FAIL useful_zero
run_task hit_ignored FAIL tag_missed

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
