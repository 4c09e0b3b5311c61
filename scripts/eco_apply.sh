#!/usr/bin/env bash
# The ECO's patched copy
# Copies rtl/ and tests/ into the folder given (build/eco by default) and applies every patch in eco/
# in name order, each of which must apply exactly: no fuzz, no offset and no rejected hunk.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/eco}

# A failure removes the copy, so that no half-patched tree is left to test
fail() {
  echo "eco_apply: $*"
  [ -z "${copied:-}" ] || rm -rf "$out/rtl" "$out/tests"
  echo "eco_apply: FAIL"
  exit 1
}

command -v patch > /dev/null || fail "patch is not installed"
mapfile -t patches < <(find eco -maxdepth 1 -name '*.patch' | sort)
[ ${#patches[@]} -gt 0 ] || fail "eco/ holds no patch"

# Each patch may change only the copied trees
for file in "${patches[@]}"; do
  bad=$(grep -E '^(---|\+\+\+) ' "$file" | grep -v -E '^(---|\+\+\+) [ab]/(rtl|tests)/[^ /]+$')
  [ -z "$bad" ] || fail "$file names a file outside rtl/ and tests/: $bad"
done

# Copy the frozen trees afresh, so that every patch applies to the frozen text
rm -rf "$out/rtl" "$out/tests"
mkdir -p "$out"
copied=1
cp -r rtl tests "$out/" || fail "could not copy rtl/ and tests/ into $out"
echo "eco_apply: copied rtl/ and tests/ into $out"

# Apply each patch in order
for file in "${patches[@]}"; do
  log="$out/$(basename "$file" .patch).log"
  echo "eco_apply: applying $file"
  patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$file" > "$log" 2>&1
  code=$?
  sed 's/^/  /' "$log"
  [ $code -eq 0 ] || fail "$file does not apply to the frozen tree (exit $code)"
  if grep -q -i -E 'offset|fuzz|failed|reversed|skipping|ignoring|garbage' "$log"; then
    fail "$file does not apply cleanly"
  fi
done

# Name every file that differs from the frozen trees
changed=$( (diff -rq rtl "$out/rtl"; diff -rq tests "$out/tests") 2>&1)
[ -n "$changed" ] || fail "the patches changed nothing"
echo "$changed" | sed -e 's/^Files \([^ ]*\) and .* differ$/changed \1/' -e 's/^/  /'
echo "eco_apply: ${#patches[@]} patches applied to $out, $(echo "$changed" | wc -l) files changed"
