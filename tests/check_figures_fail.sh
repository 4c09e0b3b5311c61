#!/usr/bin/env bash
# Figure scripts on faulty inputs
set -uo pipefail
cd "$(dirname "$0")/.."
work=${CHECK_WORK:-build/flat/faulty}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check=check_figures_fail
source tests/expect_failure.sh

# Write the hand-written faulty flat case
flat_case=$work/flat_faulty
python3 tests/cases/flat_faulty.py "$flat_case" > /dev/null || { echo "check_figures_fail: the faulty flat case was not written"; exit 1; }
export FLAT_TOP_OUT=$flat_case/fdb_top FLAT_SLICE_OUT=$flat_case/fdb_slice FLAT_SLICE_SRAMS=1

# Time the ring with a slow hop and a late slice clock
echo "check_figures_fail: flat timing with a slow hop from u_slice3 to u_slice4 and u_slice7 clocked late"
FLAT_REPORT_DIR=$work FLAT_MODE=func FLAT_CORNER=slow timeout 600 \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $work/flat_timing.log 2>&1
expect_failure "flat timing" $work/flat_timing.log $? \
  "setup WNS func_slow" "hold worst slack func_slow" "setup across slice boundary" "hold across slice boundary"

# Time the fast corner, whose parasitics the case leaves out
echo "check_figures_fail: flat timing without the fast corner's parasitics"
FLAT_REPORT_DIR=$work FLAT_MODE=func FLAT_CORNER=fast timeout 600 \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $work/flat_timing_missing.log 2>&1
expect_failure "flat timing without SPEF" $work/flat_timing_missing.log $? "missing or empty input: .*/FF.spef"

# Report the clock of the same case
echo "check_figures_fail: clock report with u_slice7 clocked late and twelve hold buffers at the top"
CLOCK_REPORT=$work/clock_report_slow.txt FLAT_CORNER=slow timeout 600 \
  sta -no_init -no_splash -exit scripts/clock_report.tcl > $work/clock_report.log 2>&1
expect_failure "clock report" $work/clock_report.log $? \
  "skew total" "insertion u_slice7" "insertion total" "hold buffer share total"

# Give the clock report no time
echo "check_figures_fail: clock report wrapper with a one-second limit"
CLOCK_REPORT_FILE=$work/timeout/clock_report.txt FLAT_TIMEOUT=1 scripts/clock_report.sh > $work/clock_timeout.log 2>&1
code=$?
grep -q "timed out" $work/clock_timeout.log || echo "  FAIL  no time-out reported" >> $work/clock_timeout.log
expect_failure "clock report time-out" $work/clock_timeout.log $code
unset FLAT_TOP_OUT FLAT_SLICE_OUT FLAT_SLICE_SRAMS

# Write the faulty slice and top
root=${BUILD_ROOT:-build}
placed_source=$root/fdb_slice/3_3_detail_place.odb
slice_source=$root/fdb_slice/final/fdb_slice.odb
top_source=${FIGURES_TOP_ODB:-$root/fdb_top/final/fdb_top.odb}
[ -f "$slice_source" ] || slice_source=$placed_source
[ -f "$top_source" ] || top_source=$root/fdb_top/3_3_detail_place.odb
echo "check_figures_fail: faulty copies of $placed_source, $slice_source and $top_source"
if ! FAULTY_OUT=$work FAULTY_SLICE_SOURCE=$slice_source FAULTY_PLACED_SOURCE=$placed_source FAULTY_TOP_SOURCE=$top_source \
    timeout 600 openroad -no_init -no_splash -exit tests/cases/figures_faulty.tcl > $work/copies.log 2>&1 \
    || [ ! -s $work/fdb_slice.odb ] || [ ! -s $work/fdb_slice_placed.odb ] || [ ! -s $work/fdb_top.odb ]; then
  tail -5 $work/copies.log
  echo "check_figures_fail: could not write the faulty copies"
  failed=$((failed + 1))
else
  grep -E "^(Swapped|Added|Moved)" $work/copies.log

  # Measure them with a drop of 3.3% at u_slice5
  echo "check_figures_fail: physical figures on the faulty copies, the placed slice over 53%"
  FIGURES_SLICE_ODB=$work/fdb_slice.odb FIGURES_PLACED_ODB=$work/fdb_slice_placed.odb FIGURES_TOP_ODB=$work/fdb_top.odb \
    FLAT_TOP_OUT=tests/cases/figures_faulty/fdb_top FLAT_SLICE_OUT=tests/cases/figures_faulty/fdb_slice \
    timeout 600 openroad -no_init -no_splash -exit scripts/physical_figures.tcl > $work/figures.log 2>&1
  expect_failure "physical figures" $work/figures.log $? \
    "slice utilisation, placed" "SLVT share of cells, slice" "SLVT share of cells, all" "widest channel" "cells in the channels" \
    "flat static drop VDD"

  # Spoil one line of the top's voltage file
  echo "check_figures_fail: physical figures with an unreadable voltage"
  cp -r tests/cases/figures_faulty/fdb_top $work/garbled
  sed -i '3s/,[^,]*$/,unreadable/' $work/garbled/ir/VDD.voltage.csv
  FIGURES_SLICE_ODB=$work/fdb_slice.odb FIGURES_PLACED_ODB=$work/fdb_slice_placed.odb FIGURES_TOP_ODB=$work/fdb_top.odb \
    FLAT_TOP_OUT=$work/garbled FLAT_SLICE_OUT=tests/cases/figures_faulty/fdb_slice \
    timeout 600 openroad -no_init -no_splash -exit scripts/physical_figures.tcl > $work/figures_garbled.log 2>&1
  expect_failure "physical figures, unreadable voltage" $work/figures_garbled.log $? ".*cannot read the line"
fi

echo "check_figures_fail: $passed passed, $failed failed"
[ $failed -eq 0 ]
