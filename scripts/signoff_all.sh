#!/usr/bin/env bash
# Full sign-off of both levels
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
  record "$name" $? "$log"
}

# Build and sign off the slice, whose report the top's levels check reads
step build-slice make finish-slice views-slice
step signoff-slice signoff run signoff/fdb_slice.toml -j "${SIGNOFF_JOBS:-8}"

# Build and sign off the top
step build-top make finish-top
step signoff-top signoff run signoff/fdb_top.toml -j "${SIGNOFF_JOBS:-8}"

# Run the project's own scripts
step scan-shift make scan-shift
step reset-xsim make reset-xsim
step flat-timing make flat-timing
step clock-report make clock-report
step figures make figures
step figures-fail make check-figures-fail

echo "signoff_all: verdicts"
cat "$verdicts"
exit $status
