#!/usr/bin/env bash
# ECO route on the routed top, and its checks on faulty inputs
set -uo pipefail
cd "$(dirname "$0")/.."
source_dir=${ECO_SOURCE:-build/fdb_top/final}
eco_dir=${ECO_DIR:-build/tests/eco_route}
work=build/tests/eco
passed=0
failed=0
check=check_eco_route
source tests/expect_failure.sh

for file in fdb_top.odb fdb_top.def fdb_top.gds; do
  if [ ! -s "$source_dir/$file" ]; then
    echo "check_eco_route: $source_dir/$file does not exist"
    exit 1
  fi
done
rm -rf "$work" "$eco_dir"
mkdir -p "$work" "$eco_dir"

# Record a check that must pass
expect_pass() {
  local name=$1 log=$2 code=$3
  if [ "$code" -eq 0 ] && grep -q "^  PASS " "$log"; then
    echo "check_eco_route: $name passed, as it must"
    grep -E "^  PASS " "$log"
    passed=$((passed + 1))
  else
    tail -n 8 "$log"
    echo "check_eco_route: $name failed (exit $code)"
    failed=$((failed + 1))
  fi
}

# Move two pins of the routed top
echo "check_eco_route: moving two load pins of the configuration unit in $source_dir/fdb_top.odb"
ECO_SOURCE=$source_dir/fdb_top.odb ECO_EDITED=$eco_dir/edited.odb ECO_NETS=$eco_dir/nets.txt \
  timeout 600 openroad -no_init -no_splash -exit tests/cases/eco_pin_moves.tcl > $work/edit.log 2>&1
if [ $? -ne 0 ] || [ ! -s $eco_dir/nets.txt ]; then
  tail -n 5 $work/edit.log
  echo "check_eco_route: the pin moves failed"
  exit 1
fi
grep -E "^(Moved|Nets whose)" $work/edit.log

# Route the changed nets with every other net held
echo "check_eco_route: ECO route of $(tr '\n' ' ' < $eco_dir/nets.txt)"
started=$(date +%s)
timeout 3600 make --no-print-directory eco-route-top ECO_SOURCE=$source_dir ECO_DIR=$eco_dir > $work/eco_route.log 2>&1
code=$?
echo "check_eco_route: the ECO route took $(( $(date +%s) - started )) s"
grep -E "^(Held|Router markers|Changed nets with|New shapes closer|GDS written)" $work/eco_route.log
if [ $code -ne 0 ] || ! grep -q "^Router markers left: 0 " $work/eco_route.log || [ ! -s $eco_dir/fdb_top.gds ]; then
  tail -n 10 $work/eco_route.log
  echo "check_eco_route: the ECO route failed (exit $code)"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# Compare the wiring and the GDS with the routed top
echo "check_eco_route: wiring of the ECO route against $source_dir/fdb_top.def"
timeout 600 python3 scripts/compare_wiring.py $source_dir/fdb_top.def $eco_dir/fdb_top.def \
  --allow-file $eco_dir/nets.txt > $work/wiring.log 2>&1
expect_pass "wiring comparison" $work/wiring.log $?
grep -E "^    " $work/wiring.log
echo "check_eco_route: GDS layers of the ECO route against $source_dir/fdb_top.gds"
timeout 1200 $PYTHON_EXE scripts/compare_gds_layers.py $source_dir/fdb_top.gds $eco_dir/fdb_top.gds > $work/gds.log 2>&1
expect_pass "GDS comparison" $work/gds.log $?
grep -E "layers that differ" $work/gds.log

# Shift one segment of a clock leaf and cut the DEF short
echo "check_eco_route: wiring comparison on a shifted clock leaf segment and on a cut DEF"
python3 tests/cases/wiring_moved.py $eco_dir/fdb_top.def $work/moved.def $work/truncated.def
timeout 600 python3 scripts/compare_wiring.py $source_dir/fdb_top.def $work/moved.def \
  --allow-file $eco_dir/nets.txt > $work/wiring_moved.log 2>&1
expect_failure "wiring comparison, shifted clock leaf" $work/wiring_moved.log $? \
  "wiring differs on 1 nets outside the allowed list, for example clknet_leaf_.*"
timeout 600 python3 scripts/compare_wiring.py $source_dir/fdb_top.def $work/truncated.def \
  --allow-file $eco_dir/nets.txt > $work/wiring_truncated.log 2>&1
expect_failure "wiring comparison, cut DEF" $work/wiring_truncated.log $? "cannot read the input: .*cut short"

# Route the same pin moves with the plain incremental flow
# The flow's detailed route on the whole top takes about 50 minutes and
# 22 GB. ECO_PLAIN_DEF names the DEF of an earlier plain route of the same
# change to compare instead, and ECO_PLAIN=0 leaves the case out.
plain_def=${ECO_PLAIN_DEF:-}
if [ "${ECO_PLAIN:-1}" = 1 ] && [ -z "$plain_def" ]; then
  echo "check_eco_route: plain incremental route of the same pin moves, with no net held"
  mkdir -p $work/plain
  started=$(date +%s)
  ECO_SOURCE=$source_dir/fdb_top.odb ECO_THREADS=4 ECO_PLAIN_DIR=$work/plain \
    timeout 5400 openroad -no_init -no_splash -exit tests/cases/plain_eco_route.tcl > $work/plain/route.log 2>&1
  code=$?
  echo "check_eco_route: the plain route took $(( $(date +%s) - started )) s (exit $code)"
  grep -E "Number of violations" $work/plain/route.log | tail -n 1
  plain_def=$work/plain/fdb_top.def
fi
if [ "${ECO_PLAIN:-1}" = 1 ]; then
  echo "check_eco_route: wiring comparison on the plain route's $plain_def"
  timeout 600 python3 scripts/compare_wiring.py $source_dir/fdb_top.def $plain_def \
    --allow-file $eco_dir/nets.txt > $work/wiring_plain.log 2>&1
  expect_failure "wiring comparison, plain route" $work/wiring_plain.log $? \
    "wiring differs on [0-9]+ nets outside the allowed list.*"
  grep -E "^compare_wiring: [0-9]+ nets compared" $work/wiring_plain.log
fi

# Add a gate shape and cut the GDS short
echo "check_eco_route: GDS comparison on an added gate shape and on a cut GDS"
$PYTHON_EXE tests/cases/gds_base_shape.py $eco_dir/fdb_top.gds $work/added.gds $work/truncated.gds
timeout 1200 $PYTHON_EXE scripts/compare_gds_layers.py $source_dir/fdb_top.gds $work/added.gds > $work/gds_added.log 2>&1
expect_failure "GDS comparison, added gate shape" $work/gds_added.log $? "base layers differ: 7/0"
timeout 1200 $PYTHON_EXE scripts/compare_gds_layers.py $source_dir/fdb_top.gds $work/truncated.gds > $work/gds_truncated.log 2>&1
expect_failure "GDS comparison, cut GDS" $work/gds_truncated.log $? "cannot read the input: .*"

echo "check_eco_route: $passed passed, $failed failed"
[ $failed -eq 0 ]
