#!/usr/bin/env bash
# The ECO's stricter reset simulation on the frozen RTL
# The ECO's testbench checks cfg_out_first and cfg_out_last from the third edge of reset, like the valids.
# The frozen RTL resets neither register, so the check must fail, and only on those two outputs.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
eco=${ECO_DIR:-build/eco}
tb=$eco/tests/reset_xsim_tb.sv
build=$eco/reset_sim/frozen
mkdir -p "$build"
if [ ! -f "$tb" ]; then
  echo "check_eco_reset_xsim_fails: $tb does not exist, run make eco-patch first"
  exit 1
fi

# Run the patched testbench on rtl/, which must fail on the unknown marks
echo "check_eco_reset_xsim_fails: running $tb on the frozen RTL in rtl/"
RTL_DIR=rtl RESET_TB="$tb" RESET_BUILD="$build" tests/reset_xsim.sh > "$build/check.log" 2>&1
code=$?
{ grep -m 4 'ERROR' "$build/check.log"; grep -E 'unknown values|FAIL|PASS' "$build/check.log"; } | sed 's/^/  /'
if [ $code -eq 0 ]; then
  echo "check_eco_reset_xsim_fails: the stricter check passed the frozen RTL, whose cfg_out_first and cfg_out_last have no reset"
  exit 1
fi
for name in cfg_out_first cfg_out_last; do
  if ! grep -q -E "ERROR cycle [0-9]+: $name is x$" "$build/check.log"; then
    echo "check_eco_reset_xsim_fails: the check failed, but not on the unknown $name (see $build/check.log)"
    exit 1
  fi
done
# Every error the testbench counted must be one of those
marks=$(grep -c -E 'ERROR cycle [0-9]+: cfg_out_(first|last) is x$' "$build/check.log")
other=$(grep 'ERROR' "$build/check.log" | grep -v -E 'ERROR cycle [0-9]+: cfg_out_(first|last) is x$')
if [ -n "$other" ] || ! grep -q "^reset_xsim_tb: FAIL with $marks errors$" "$build/check.log"; then
  echo "check_eco_reset_xsim_fails: the check failed on more than the $marks unknown marks (see $build/check.log)"
  echo "$other" | head -n 5 | sed 's/^/  /'
  exit 1
fi
echo "check_eco_reset_xsim_fails: the stricter check rejected the frozen RTL on $marks unknown values of cfg_out_first and cfg_out_last alone, as it must"
