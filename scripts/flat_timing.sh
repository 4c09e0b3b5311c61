#!/usr/bin/env bash
# Flat timing at both corners and modes
set -uo pipefail
cd "$(dirname "$0")/.."
report_dir=${FLAT_REPORT_DIR:-build/reports/flat_timing}
limit=${FLAT_TIMEOUT:-3600}
mkdir -p "$report_dir"
export FLAT_REPORT_DIR=$report_dir

# Run one corner at a time, its two modes side by side
run() {
  local mode=$1 corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$limit" sta -no_init -no_splash -exit scripts/flat_timing.tcl \
    > "$report_dir/${mode}_$corner.log" 2>&1
  echo $? > "$report_dir/${mode}_$corner.status"
}
for corner in slow fast; do
  echo "flat_timing: running func and shift at the $corner corner"
  rm -f "$report_dir"/*_"$corner".status
  run func "$corner" &
  run shift "$corner" &
  wait
done

# Collect the verdicts, and fail on any run without one
failed=0
for corner in slow fast; do
  for mode in func shift; do
    log=$report_dir/${mode}_$corner.log
    status=$(cat "$report_dir/${mode}_$corner.status" 2>/dev/null || echo missing)
    echo "flat_timing: $mode $corner (exit $status)"
    grep -E '^  (PASS|FAIL) ' "$log" || true
    if [ "$status" = 124 ]; then
      echo "  FAIL  timed out after $limit s"
    fi
    if [ "$status" != 0 ] || ! grep -q "^flat_timing ${mode}_$corner: PASS" "$log"; then
      failed=$((failed + 1))
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL ($failed of 4 runs failed or could not run, logs in $report_dir)"
  exit 1
fi
echo "flat_timing: PASS (4 runs)"
