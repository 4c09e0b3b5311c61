#!/usr/bin/env bash
# Flat clock report at both corners
set -uo pipefail
cd "$(dirname "$0")/.."
root=${BUILD_ROOT:-build}
export FLAT_TOP_OUT=${FLAT_TOP_OUT:-$root/signoff/fdb_top}
export FLAT_SLICE_OUT=${FLAT_SLICE_OUT:-$root/signoff/fdb_slice}
export SLICE_VIEWS=${SLICE_VIEWS:-$root/fdb_slice/views}
report=${CLOCK_REPORT_FILE:-build/reports/clock_report.txt}
limit=${FLAT_TIMEOUT:-3600}
work=$(dirname "$report")
mkdir -p "$work"
rm -f "$report"

# Run both corners side by side
for corner in slow fast; do
  echo "clock_report: running the $corner corner"
  ( CLOCK_REPORT=$work/clock_report_$corner.txt FLAT_CORNER=$corner timeout "$limit" \
      sta -no_init -no_splash -exit scripts/clock_report.tcl > "$work/clock_report_$corner.log" 2>&1
    echo $? > "$work/clock_report_$corner.status" ) &
done
wait

# Join the two corners into one report
failed=0
for corner in slow fast; do
  status=$(cat "$work/clock_report_$corner.status" 2>/dev/null || echo missing)
  if [ "$status" = 124 ]; then
    echo "clock_report: the $corner corner timed out after $limit s"
  fi
  if [ ! -s "$work/clock_report_$corner.txt" ] || ! grep -q "^clock_report $corner: " "$work/clock_report_$corner.log"; then
    echo "clock_report: the $corner corner gave no report (exit $status)"
    tail -3 "$work/clock_report_$corner.log"
    failed=$((failed + 1))
    continue
  fi
  [ "$status" = 0 ] || failed=$((failed + 1))
  cat "$work/clock_report_$corner.txt" >> "$report"
  echo >> "$report"
done
if [ $failed -ne 0 ]; then
  echo "clock_report: FAIL"
  grep -E '^  FAIL ' "$work"/clock_report_*.log
  exit 1
fi

# Print the summary
grep -E '^  (total|top|u_slice[0-9]+) ' "$work/clock_report_slow.txt" | head -10
for corner in slow fast; do
  grep -E '^  (PASS|FAIL) +(skew|insertion|hold buffer share) total' "$work/clock_report_$corner.log" | sed "s/\$/  $corner/"
done
grep -E '^  (PASS|FAIL) +slice latency' "$work/clock_report_slow.log"
echo "clock_report: PASS (report in $report)"
