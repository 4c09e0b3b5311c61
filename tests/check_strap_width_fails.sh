#!/usr/bin/env bash
# Strap width check of the top's power grid, on a legal and a faulty case
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/tests
export FLOW_DIR=$PWD/flow
export TECH_LEF=${TECH_LEF:-$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef}
status=0

STRAP_CASE=legal openroad -no_init -exit tests/cases/strap_width_cases.tcl > build/tests/strap_legal.log 2>&1
code=$?
if [ $code -ne 0 ] || ! grep -q "none wider than 0.64 um" build/tests/strap_legal.log; then
  tail -5 build/tests/strap_legal.log
  echo "check_strap_width_fails: the check rejected legal straps"
  status=1
else
  echo "check_strap_width_fails: the check passed legal straps"
fi

STRAP_CASE=faulty openroad -no_init -exit tests/cases/strap_width_cases.tcl > build/tests/strap_faulty.log 2>&1
code=$?
if [ $code -eq 0 ] || ! grep -q "2 supply shapes on M6 or M7 are wider than 0.64 um" build/tests/strap_faulty.log; then
  tail -5 build/tests/strap_faulty.log
  echo "check_strap_width_fails: the check did not reject the tall M6 strap and the wide M7 via pad"
  status=1
else
  grep -o "for example.*" build/tests/strap_faulty.log | sed 's/^/check_strap_width_fails: /'
  echo "check_strap_width_fails: the check rejected the tall M6 strap and the wide M7 via pad, as it must"
fi
exit $status
