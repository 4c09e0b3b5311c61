#!/usr/bin/env bash
# Stage-by-stage comparison of two builds
# A database file holds more than the design (its bytes differed between two
# runs with equal DEF), so each stage is compared by the DEF that OpenROAD
# writes from it. Text results (netlists, SPEF, views) are compared as they
# are, less the date their writers stamp. The first stage that differs is printed for each level.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B" >&2
  exit 2
fi
first=$1
second=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Write a stage's DEF and print its digest
def_digest() {
  local odb=$1 def=$2
  printf 'read_db %s\nwrite_def %s\n' "$odb" "$def" > "$def.tcl"
  if ! timeout 900 openroad -no_init -no_splash -exit "$def.tcl" > "$def.log" 2>&1 || [ ! -s "$def" ]; then
    echo "cannot write the DEF of $odb, see $def.log" >&2
    return 1
  fi
  sha256sum "$def" | cut -d' ' -f1
}

# Print a text result without the date that its writer stamps on it
undated() {
  grep -v -E '^\*DATE|^[[:space:]]*date[[:space:]]*:|^# [A-Z][a-z]{2} [A-Z][a-z]{2} +[0-9]+ [0-9:]+ [0-9]{4}$' "$1"
}

for level in fdb_slice fdb_top; do
  stages=$(cd "$first/$level" 2>/dev/null && ls [0-9]_*.odb 2>/dev/null | sort)
  texts=$(cd "$first/$level" 2>/dev/null && ls synth/*.v final/*.v final/*.spef final/*.sdc views/*.lib views/*.lef 2>/dev/null)
  if [ -z "$stages" ]; then
    echo "$level: no stage in $first"
    status=1
    continue
  fi
  differs=""
  compared=0
  for stage in $stages; do
    if [ ! -f "$second/$level/$stage" ]; then
      echo "$level $stage: missing in $second"
      status=1
      continue
    fi
    compared=$((compared + 1))
    a=$(def_digest "$first/$level/$stage" "$work/a_${level}_$stage.def") || { status=1; continue; }
    b=$(def_digest "$second/$level/$stage" "$work/b_${level}_$stage.def") || { status=1; continue; }
    if [ "$a" = "$b" ]; then
      echo "$level $stage: same DEF"
    else
      echo "$level $stage: DEF differs ($(diff "$work/a_${level}_$stage.def" "$work/b_${level}_$stage.def" | grep -c '^[<>]') lines)"
      [ -n "$differs" ] || differs=$stage
    fi
    rm -f "$work"/*.def
  done
  for text in $texts; do
    if [ ! -f "$second/$level/$text" ]; then
      echo "$level $text: missing in $second"
      status=1
    elif cmp -s <(undated "$first/$level/$text") <(undated "$second/$level/$text"); then
      echo "$level $text: same"
    else
      echo "$level $text: differs"
      [ -n "$differs" ] || differs=$text
    fi
  done
  if [ $compared -eq 0 ]; then
    echo "$level: no stage compared"
  else
    echo "$level: first stage that differs: ${differs:-none} ($compared stages compared)"
  fi
done
exit $status
