#!/usr/bin/env bash
# Flat timing's SRAM derate and scan_enable checks on the top's former constraints
set -uo pipefail
cd "$(dirname "$0")/.."
work=${FLAT_REPORT_DIR:-build/reports/flat_timing}/faulty
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check=check_flat_timing_fails
source tests/expect_failure.sh

# Load the whole design in mode shift at SS, put the SRAMs back to the
# cells' 5% and hold scan_enable at 1
echo "check_flat_timing_fails: SRAMs at 5% and scan_enable held at 1, mode shift, SS"
FLAT_CORNER=slow timeout ${FLAT_TIMEOUT:-3600} sta -no_init -no_splash -exit tests/cases/flat_timing_faulty.tcl > "$work/faulty.log" 2>&1
expect_failure "flat checks" "$work/faulty.log" $? \
  "SRAM derate: 160 SRAM arcs lack the 10% derate" "scan-enable pins untimed shift_slow"

echo "check_flat_timing_fails: $passed passed, $failed failed"
[ $failed -eq 0 ]
