#!/usr/bin/env bash
# Budget on faulty inputs
set -uo pipefail
cd "$(dirname "$0")/.."
root=${BUILD_ROOT:-build}
work=${CHECK_WORK:-build/budget/faulty}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check=check_budget_fails
source tests/expect_failure.sh

# Run one part of the budget into the work folder
part() {
  local name=$1 part=$2 corner=$3
  shift 3
  env "$@" BUDGET_WORK=$work/$name BUDGET_PART=$part FLAT_CORNER=$corner \
    timeout 600 sta -no_init -no_splash -exit scripts/budget.tcl > "$work/$name.log" 2>&1
}

# Measure the final slice against a latency file left from another build
echo "check_budget_fails: a latency file 20 ps off the final slice in $root/signoff/fdb_slice"
mkdir -p "$work/views" "$work/stale"
cp tests/cases/budget_latency_stale.txt "$work/views/fdb_slice_clock_latency.txt"
echo "u_slice0 {286.5 329.1 31.2}" > "$work/stale/pins_slow.dict"
part stale latency slow FLAT_SLICE_OUT=$root/signoff/fdb_slice SLICE_VIEWS=$work/views
expect_failure "stale latency" "$work/stale.log" $? "latency file against the final slice"

# Time the faulty flat case's slice, whose ports have no budget
if ! python3 tests/cases/flat_faulty.py "$work/case" > /dev/null; then
  echo "check_budget_fails: the faulty flat case was not written"
  exit 1
fi
echo "check_budget_fails: a slice whose ports have no budget"
part ports ports slow FLAT_SLICE_OUT=$work/case/fdb_slice
expect_failure "ports without budget" "$work/ports.log" $? "port ring_in has no budget"

# Measure the clock pins of the case at the fast corner, whose parasitics it leaves out
echo "check_budget_fails: clock pins without the fast corner's parasitics"
part pins pins fast FLAT_SLICE_OUT=$work/case/fdb_slice FLAT_TOP_OUT=$work/case/fdb_top FLAT_SLICE_SRAMS=1
expect_failure "pins without SPEF" "$work/pins.log" $? "missing or empty input: .*/FF.spef"

echo "check_budget_fails: $passed passed, $failed failed"
[ $failed -eq 0 ]
