#!/usr/bin/env bash
# Reset simulation on an unreset control register
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/reset_sim/bad
recipe=tests/cases/reset_unreset_cfg_valid.sed
mkdir -p "$build/rtl"

# Copy the RTL and drop the reset of cfg_out_valid's register
echo "check_reset_xsim_fails: applying $recipe to a copy of the RTL"
rm -f "$build"/rtl/*.sv
cp rtl/*.sv "$build/rtl/"
sed -f "$recipe" rtl/fdb_cfg_unit.sv > "$build/rtl/fdb_cfg_unit.sv"
if cmp -s rtl/fdb_cfg_unit.sv "$build/rtl/fdb_cfg_unit.sv"; then
  echo "check_reset_xsim_fails: the recipe changed nothing"
  exit 1
fi
diff rtl/fdb_cfg_unit.sv "$build/rtl/fdb_cfg_unit.sv" | sed 's/^/  /'

# Run the check on the faulty copy, which must fail on the unknown valid
RTL_DIR="$build/rtl" RESET_BUILD="$build" tests/reset_xsim.sh > "$build/check.log" 2>&1
code=$?
{ grep -m 4 'ERROR' "$build/check.log"; grep -E 'unknown values|FAIL|PASS' "$build/check.log"; } | sed 's/^/  /'
if [ $code -eq 0 ]; then
  echo "check_reset_xsim_fails: the check passed an unreset cfg_out_valid"
  exit 1
fi
if ! grep -q 'ERROR cycle [0-9]*: cfg_out_valid is x' "$build/check.log"; then
  echo "check_reset_xsim_fails: the check failed, but not on the unknown cfg_out_valid (see $build/check.log)"
  exit 1
fi
echo "check_reset_xsim_fails: the check rejected the unreset cfg_out_valid, as it must"
