#!/usr/bin/env bash
# Floorplan check on a faulty slice
set -uo pipefail
cd "$(dirname "$0")/.."
source=${BAD_SOURCE:-build/fdb_slice/3_2_resize.odb}
if [ ! -f "$source" ]; then
  echo "check_floorplan_fails: $source does not exist"
  exit 1
fi

# Write the faulty copy
echo "check_floorplan_fails: turning an SRAM, moving clk, swapping two ring pins and removing a pin channel"
if ! BAD_SOURCE="$source" openroad -no_init -exit tests/cases/floorplan_bad_slice.tcl > build/fdb_slice/bad.log 2>&1; then
  tail -5 build/fdb_slice/bad.log
  echo "check_floorplan_fails: could not write the faulty copy"
  exit 1
fi

# Check it with the faulty settings, which must fail
CHECK_LEVEL=fdb_slice CHECK_ODB=build/fdb_slice/bad/3_3_detail_place.odb CHECK_CONFIG=tests/cases/floorplan_bad_slice.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl > build/fdb_slice/bad_check.log 2>&1
code=$?
grep -c "FAIL" build/fdb_slice/bad_check.log | sed 's/^/check_floorplan_fails: failures found: /'
if [ $code -eq 0 ]; then
  echo "check_floorplan_fails: the check passed a faulty floorplan"
  exit 1
fi
echo "check_floorplan_fails: the check rejected the faulty floorplan, as it must"
