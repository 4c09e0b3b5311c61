#!/usr/bin/env bash
# Floorplan check on a faulty slice
set -uo pipefail
cd "$(dirname "$0")/.."
source=${BAD_SOURCE:-build/fdb_slice/3_3_detail_place.odb}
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

# Fault the settings too (60% utilisation, routing to M7)
sed -e 's/^export CORE_UTILIZATION  = 53$/export CORE_UTILIZATION  = 60/' -e 's/^export MAX_ROUTING_LAYER = M6$/export MAX_ROUTING_LAYER = M7/' \
  flow/fdb_slice/config.mk > build/fdb_slice/bad/config.mk
if cmp -s flow/fdb_slice/config.mk build/fdb_slice/bad/config.mk; then
  echo "check_floorplan_fails: could not fault the settings"
  exit 1
fi

# Check it with the faulty settings, which must fail
CHECK_LEVEL=fdb_slice CHECK_ODB=build/fdb_slice/bad/3_3_detail_place.odb CHECK_CONFIG=build/fdb_slice/bad/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl > build/fdb_slice/bad_check.log 2>&1
code=$?
grep -c "FAIL" build/fdb_slice/bad_check.log | sed 's/^/check_floorplan_fails: failures found: /'
if [ $code -eq 0 ]; then
  echo "check_floorplan_fails: the check passed a faulty floorplan"
  exit 1
fi
echo "check_floorplan_fails: the check rejected the faulty floorplan, as it must"
