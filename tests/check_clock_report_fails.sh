#!/usr/bin/env bash
# Clock report's slice latency check on faulty inputs
set -uo pipefail
cd "$(dirname "$0")/.."
work=${CHECK_WORK:-build/flat/clock_faulty}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check=check_clock_report_fails
source tests/expect_failure.sh

# Write the hand-written faulty flat case
if ! python3 tests/cases/flat_faulty.py "$work/case" > /dev/null; then
  echo "check_clock_report_fails: the faulty flat case was not written"
  exit 1
fi
export FLAT_TOP_OUT=$work/case/fdb_top FLAT_SLICE_OUT=$work/case/fdb_slice FLAT_SLICE_SRAMS=1

# Judge the placements against a latency that u_slice7 misses
echo "check_clock_report_fails: u_slice7 behind a slow clock wire against the latency of the other slices"
SLICE_LATENCY_FILE=tests/cases/clock_latency_faulty.txt CLOCK_REPORT=$work/clock_report_slow.txt FLAT_CORNER=slow \
  timeout 600 sta -no_init -no_splash -exit scripts/clock_report.tcl > "$work/latency.log" 2>&1
expect_failure "slice latency" "$work/latency.log" $? \
  "FAIL  slice latency u_slice7 off the budget" "PASS  slice latency u_slice0 off the budget"

# Judge them with no latency file at all
echo "check_clock_report_fails: no latency file"
SLICE_LATENCY_FILE=$work/none.txt CLOCK_REPORT=$work/clock_report_none.txt FLAT_CORNER=slow \
  timeout 600 sta -no_init -no_splash -exit scripts/clock_report.tcl > "$work/none.log" 2>&1
expect_failure "missing latency" "$work/none.log" $? "FAIL  slice latency of the placements, no budget to judge against: missing"

echo "check_clock_report_fails: $passed passed, $failed failed"
[ $failed -eq 0 ]
