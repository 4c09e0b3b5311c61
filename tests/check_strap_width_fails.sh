#!/usr/bin/env bash
# Strap width check of the top's power grid, on a legal and a faulty case
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/tests
export FLOW_DIR=$PWD/flow
export TECH_LEF=${TECH_LEF:-$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef}
status=0

# Run the check on one case
# The arguments are the case's name, the exit it must give (pass or fail),
# the line it must print, and the message for any other outcome.
run_case() {
  local name=$1 expect=$2 line=$3 wrong=$4
  local log=build/tests/strap_$name.log
  STRAP_CASE=$name openroad -no_init -exit tests/cases/strap_width_cases.tcl > "$log" 2>&1
  local code=$?
  local passed=$([ $code -eq 0 ] && echo pass || echo fail)
  if [ "$passed" != "$expect" ] || ! grep -q "$line" "$log"; then
    tail -5 "$log"
    echo "check_strap_width_fails: $wrong"
    status=1
    return
  fi
  grep -o "for example.*" "$log" | sed 's/^/check_strap_width_fails: /'
  echo "check_strap_width_fails: the $name case gave $expect, as it must"
}

run_case legal pass "none wider than 0.64 um" "the check rejected legal straps"
run_case faulty fail "2 supply shapes on M6 or M7 are wider than 0.64 um" \
  "the check did not reject the tall M6 strap and the wide M7 via pad"
exit $status
