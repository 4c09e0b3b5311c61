#!/usr/bin/env bash
# Slice budget from the final slice and top
set -uo pipefail
cd "$(dirname "$0")/.."
root=${BUILD_ROOT:-build}
export FLAT_SLICE_OUT=${FLAT_SLICE_OUT:-$root/signoff/fdb_slice}
export FLAT_TOP_OUT=${FLAT_TOP_OUT:-$root/signoff/fdb_top}
export SLICE_VIEWS=${SLICE_VIEWS:-$root/fdb_slice/views}
export BUDGET_FILE=${BUDGET_FILE:-build/views/fdb_budget.txt}
export BUDGET_WORK=${BUDGET_WORK:-build/budget}
limit=${FLAT_TIMEOUT:-3600}
mkdir -p "$BUDGET_WORK"
rm -f "$BUDGET_FILE" "$BUDGET_WORK"/*.dict "$BUDGET_WORK"/*.status "$BUDGET_WORK"/fdb_slice_clock_latency.txt

# Run one part of the budget in its own session
run() {
  local part=$1 corner=$2
  local name=${part}_$corner
  echo "budget: measuring $part at the $corner corner"
  BUDGET_PART=$part FLAT_CORNER=$corner timeout "$limit" sta -no_init -no_splash -exit scripts/budget.tcl \
    > "$BUDGET_WORK/$name.log" 2>&1
  echo $? > "$BUDGET_WORK/$name.status"
}

# Measure the flat design and the slice alone, two sessions at a time
# The latency part reads the slew at the slice pins from the flat design.
( run pins slow; run latency slow ) &
( run ports slow; run ports fast; run pins fast ) &
wait

# Fail on any part without its verdict
failed=0
for name in pins_slow latency_slow ports_slow ports_fast pins_fast; do
  log=$BUDGET_WORK/$name.log
  status=$(cat "$BUDGET_WORK/$name.status" 2>/dev/null || echo missing)
  grep -E '^  (PASS|FAIL) ' "$log"
  if [ "$status" = 124 ]; then
    echo "  FAIL  $name timed out after $limit s"
  fi
  if [ "$status" != 0 ] || ! grep -q "^budget ${name%_*}: done" "$log"; then
    echo "budget: $name failed (exit $status, log in $log)"
    tail -n 3 "$log"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "budget: FAIL ($failed of 5 parts failed or could not run)"
  exit 1
fi

# Write the file
if ! BUDGET_PART=write sta -no_init -no_splash -exit scripts/budget.tcl > "$BUDGET_WORK/write.log" 2>&1 \
    || [ ! -s "$BUDGET_FILE" ]; then
  tail -n 3 "$BUDGET_WORK/write.log"
  echo "budget: FAIL (the file could not be written)"
  exit 1
fi
grep -E '^  slice_clock_latency_mean|^  spread' "$BUDGET_FILE"
echo "budget: PASS (written to $BUDGET_FILE)"
