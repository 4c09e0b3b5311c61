#!/usr/bin/env bash
# Scan shift simulation on faulty slice netlists
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source=${SLICE_NETLIST:-build/fdb_slice/final/fdb_slice.v}
build=build/scan_sim/bad
if [ ! -f "$source" ]; then
  echo "check_scan_shift_fails: $source does not exist"
  exit 1
fi

# Run the check on one faulty copy, which must fail for the expected reason
run_case() {
  local name=$1
  local reason=$2
  local work="$build/$name"
  mkdir -p "$work"
  sed -f "tests/cases/scan_$name.sed" "$source" > "$work/fdb_slice.v"
  if cmp -s "$source" "$work/fdb_slice.v"; then
    echo "check_scan_shift_fails: tests/cases/scan_$name.sed changed nothing in $source"
    return 1
  fi
  echo "check_scan_shift_fails: $name: $(diff "$source" "$work/fdb_slice.v" | grep '^>' | tr -s ' ')"
  SLICE_NETLIST="$work/fdb_slice.v" SCAN_BUILD="$work" tests/scan_shift.sh slice > "$work/check.log" 2>&1
  local code=$?
  grep -E 'trace:|FAIL' "$work/check.log" | head -n 6 | sed 's/^/  /'
  if [ $code -eq 0 ]; then
    echo "check_scan_shift_fails: $name: the check passed a faulty netlist"
    return 1
  fi
  if ! grep -q -E "$reason" "$work/check.log"; then
    echo "check_scan_shift_fails: $name: the check failed, but not as expected (see $work/check.log)"
    return 1
  fi
  echo "check_scan_shift_fails: $name: rejected, as it must be"
}

# Cut a chain, which the trace finds and the simulation confirms
# Stop one flop's clock, which only the simulation can find
status=0
run_case cut_chain 'FAIL: no chain traced, simulation: no delay fits' || status=1
run_case stop_clock '^ +[0-9]+ +[0-9]+ .* wrong +FAIL: ' || status=1
if [ $status -eq 0 ] && grep -q 'trace:' "$build/stop_clock/check.log"; then
  echo "check_scan_shift_fails: stop_clock: the trace should not see a stopped clock"
  status=1
fi
[ $status -eq 0 ] && echo "check_scan_shift_fails: both faulty netlists were rejected"
exit $status
