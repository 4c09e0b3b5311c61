#!/usr/bin/env bash
# Full sign-off of both levels and the ECO
set -uo pipefail
cd "$(dirname "$0")/.."
verdicts=build/signoff_verdicts.txt
mkdir -p build
: > "$verdicts"
status=0

# Record one step's verdict, its exit code and the last line it printed
record() {
  local name=$1 code=$2 log=$3
  local last
  last=$(grep -v '^\s*$' "$log" 2>/dev/null | tail -n 1)
  [ -n "$last" ] || last="no output"
  [ "$code" -eq 0 ] || status=1
  printf '%-22s exit %-3s %s\n' "$name" "$code" "$last" | tee -a "$verdicts"
}

# Run one step with its log under build/signoff-logs
step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  mkdir -p build/signoff-logs
  echo "signoff_all: $name: $*"
  "$@" > "$log" 2>&1
  local code=$?
  record "$name" $code "$log"
  return $code
}

# List the files a level's full run read
# These are the inputs that its report names, its configuration and, for
# the top, the slice views and the slice report.
signoff_inputs() {
  local level=$1
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["inputs"]))' \
    "build/signoff/$level/report.json"
  echo "signoff/$level.toml"
  python3 -c 'import sys, tomllib; print("\n".join(tomllib.load(open(sys.argv[1], "rb")).get("include", [])))' \
    "signoff/$level.toml"
  if [ "$level" != fdb_slice ]; then
    ls build/fdb_slice/views/fdb_slice.lef build/fdb_slice/views/fdb_slice_*.lib build/signoff/fdb_slice/report.json
  fi
}

# Run the command on one level, unless its last full run passed on the same inputs
# A passing run records the content of its inputs beside its report, so that
# a later run of this script redoes a level only when something it read changed.
signoff_level() {
  local level=$1
  local report=build/signoff/$level/report.json
  if grep -q '"verdict": *"PASS"' "$report" 2>/dev/null && python3 scripts/restamp.py check "$report"; then
    echo "signoff_all: $level passed on unchanged inputs, see $report" > "build/signoff-logs/signoff-$level.log"
    record "signoff-$level" 0 "build/signoff-logs/signoff-$level.log"
    return
  fi
  # A level's first run writes its figures to runs/signoff.csv (SIGNOFF_RECORD=1)
  local record_flag=()
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record_flag=(--record)
  fi
  step "signoff-$level" signoff run "signoff/$level.toml" -j "${SIGNOFF_JOBS:-8}" "${record_flag[@]}"
  if grep -q '"verdict": *"PASS"' "$report" 2>/dev/null; then
    mapfile -t inputs < <(signoff_inputs "$level")
    python3 scripts/restamp.py record "$report" "${inputs[@]}"
  fi
}
mkdir -p build/signoff-logs

# Build the slice, then sign it off while the top is built from its views
# The top's levels check reads the slice's report, so the top's own run
# waits for both. A level that did not build is not signed off, so that no
# run on stale or missing files is recorded.
not_built() {
  echo "signoff_all: $1 did not build, so it is not signed off" > "build/signoff-logs/signoff-$1.log"
  record "signoff-$1" 1 "build/signoff-logs/signoff-$1.log"
}
slice_signoff=
if step build-slice make finish-slice views-slice; then
  ( signoff_level fdb_slice; exit $status ) &
  slice_signoff=$!
else
  not_built fdb_slice
fi
top_built=1
step build-top make finish-top || top_built=0
if [ -n "$slice_signoff" ]; then
  wait $slice_signoff || status=1
fi

# Sign off the top while the simulations run beside it
# The flat scripts read the top's sign-off output, so they follow it.
if [ $top_built = 1 ]; then
  step scan-shift make scan-shift > build/signoff-logs/simulations.log 2>&1 &
  simulations=$!
  signoff_level fdb_top
  wait $simulations || status=1
  cat build/signoff-logs/simulations.log
else
  not_built fdb_top
fi
step reset-xsim make reset-xsim
step sram-count make sram-count
step sram-activity make sram-activity

# Run the project's flat scripts
step flat-timing make flat-timing
step clock-report make clock-report
step figures make figures
step figures-fail make check-figures-fail
step spare-figures make spare-figures
step spare-figures-fail make check-spare-figures-fail
step hold-classes make hold-classes
step worst-paths make worst-paths

# Write the hand-off views and the budget file
step views make views
step budget make budget

# Build release 1.4's metal-only ECO on the routed top and sign it off
# make metal-eco rewires the spares, proves the rewired database against the
# patched RTL's synthesis before its route, routes the changed nets with
# every other net held and extracts the result. The project's scripts then
# run again on the ECO's top.
if [ $top_built = 1 ] && step build-eco make metal-eco; then
  signoff_level fdb_top_eco
  step eco-compare-gds make eco-compare-gds
  step window-drc-fail make check-window-drc-fail
  step eco-scripts make -k eco-scripts
else
  not_built fdb_top_eco
fi
step eco-reset-xsim make eco-reset-xsim
step eco-lint make eco-lint

echo "signoff_all: verdicts"
cat "$verdicts"
exit $status
