#!/usr/bin/env bash
# Spare figures on faulty inputs
set -uo pipefail
cd "$(dirname "$0")/.."
work=${CHECK_WORK:-build/spare_figures/faulty}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check=check_spare_figures_fail
source tests/expect_failure.sh

# Pick the sources, final where they exist
root=${BUILD_ROOT:-build}
placed_source=${SPARE_PLACED_SOURCE:-$root/fdb_slice/3_3_detail_place.odb}
slice_source=${SPARE_SLICE_SOURCE:-$root/fdb_slice/final/fdb_slice.odb}
top_source=${SPARE_TOP_SOURCE:-$root/fdb_top/final/fdb_top.odb}
[ -f "$slice_source" ] || slice_source=$placed_source
[ -f "$top_source" ] || top_source=$root/fdb_top/3_3_detail_place.odb
for source in "$placed_source" "$slice_source" "$top_source"; do
  if [ ! -s "$source" ]; then
    echo "$check: $source does not exist"
    exit 1
  fi
done

# Write the faulty copies
echo "$check: faulty copies of $slice_source and $top_source"
if ! FAULTY_OUT=$work FAULTY_SLICE_SOURCE=$slice_source FAULTY_TOP_SOURCE=$top_source \
    timeout 600 openroad -no_init -no_splash -exit tests/cases/spare_figures_faulty.tcl > $work/copies.log 2>&1 \
    || [ ! -s $work/fdb_slice.odb ] || [ ! -s $work/fdb_top.odb ]; then
  tail -5 $work/copies.log
  echo "$check: could not write the faulty copies"
  exit 1
fi
grep -E "^(Removed|Swapped|Moved)" $work/copies.log

# Measure them, power left out
echo "$check: spare figures with a cluster short of a NOR, a larger XOR and a top cluster 300 um away"
SPARE_SLICE_ODB=$work/fdb_slice.odb SPARE_PLACED_ODB=$placed_source SPARE_TOP_ODB=$work/fdb_top.odb \
  SPARE_SKIP_POWER=1 SPARE_REPORT=$work/broken.txt \
  timeout 900 openroad -no_init -no_splash -exit scripts/spare_figures.tcl > $work/broken.log 2>&1
expect_failure "spare figures, broken clusters" $work/broken.log $? \
  "spare_05_nor1 is missing" "spare_11_xor is XOR2x2_ASAP7_75t_L, not XOR2xp5_ASAP7_75t_L" "spare cells" \
  "broken clusters and stray spare cells" "largest register distance, straight"

# Give the slice a power table from another build and the top none
echo "$check: spare figures with a slice power table that lacks the spares and no top power table"
SPARE_SLICE_ODB=$slice_source SPARE_PLACED_ODB=$placed_source SPARE_TOP_ODB=$top_source \
  SPARE_SIGNOFF=tests/cases/spare_power_stale SPARE_REPORT=$work/power.txt \
  timeout 900 openroad -no_init -no_splash -exit scripts/spare_figures.tcl > $work/power.log 2>&1
expect_failure "spare figures, power tables" $work/power.log $? \
  "spare power could not be measured: .*fdb_slice/power/instances.tsv has no row for 360 of the 360 spare cells" \
  "spare power could not be measured: missing or empty input: .*fdb_top/power/instances.tsv"

# Name a top database that is not there
echo "$check: spare figures without the top database"
SPARE_SLICE_ODB=$slice_source SPARE_PLACED_ODB=$placed_source SPARE_TOP_ODB=$work/absent.odb \
  SPARE_SKIP_POWER=1 SPARE_REPORT=$work/absent.txt \
  timeout 900 openroad -no_init -no_splash -exit scripts/spare_figures.tcl > $work/absent.log 2>&1
expect_failure "spare figures, no top database" $work/absent.log $? "missing or empty input: .*absent.odb"

echo "$check: $passed passed, $failed failed"
[ $failed -eq 0 ]
