#!/usr/bin/env bash
# Window DRC of the ECO on faulty inputs
set -uo pipefail
cd "$(dirname "$0")/.."
reference=${ECO_REFERENCE_GDS:-build/fdb_top/final/fdb_top.gds}
eco_dir=${ECO_DIR:-build/fdb_top/eco}
work=build/tests/window_drc
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc
passed=0
failed=0
check=check_window_drc_fails
source tests/expect_failure.sh

for file in "$reference" "$eco_dir/fdb_top.gds" "$eco_dir/fdb_top.def" "$eco_dir/nets.txt"; do
  if [ ! -s "$file" ]; then
    echo "$check: $file does not exist"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Place two M3 squares 10 nm apart at their corners, inside the window
# The point is the middle of the first changed net's pins' cell boxes, read from the ECO's DEF.
point=$($PYTHON_EXE - "$eco_dir/fdb_top.def" "$(head -n 1 "$eco_dir/nets.txt")" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import window_drc
box = window_drc.window(sys.argv[1], [sys.argv[2]], 0.0)
print(f"{(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f}")
PYTHON
)
point=$(echo "$point" | tail -n 1)
[ -n "$point" ] || { echo "$check: no point for the squares"; exit 1; }
echo "$check: squares at $point um"
$PYTHON_EXE tests/cases/gds_corner_shapes.py "$eco_dir/fdb_top.gds" "$work/corner.gds" $point > "$work/corner.log" 2>&1 \
  || { cat "$work/corner.log"; echo "$check: could not write the faulty GDS"; exit 1; }

# Run the window DRC on the faulty GDS, which must fail on an M3 spacing rule
$PYTHON_EXE scripts/window_drc.py "$reference" "$work/corner.gds" --def "$eco_dir/fdb_top.def" \
  --nets "$eco_dir/nets.txt" --deck "$deck" --out "$work/corner" > "$work/window.log" 2>&1
code=$?
grep -qE "^    M3\.S\." "$work/window.log" || { echo "$check: no M3 spacing marker reported"; failed=$((failed + 1)); }
expect_failure "added corner squares" "$work/window.log" $code "the ECO adds [0-9]+ DRC markers in the window"

# Run it on a missing deck, which must fail too
$PYTHON_EXE scripts/window_drc.py "$reference" "$eco_dir/fdb_top.gds" --def "$eco_dir/fdb_top.def" \
  --nets "$eco_dir/nets.txt" --deck "$work/no_deck.lydrc" --out "$work/no_deck" > "$work/no_deck.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "window_drc: FAIL" "$work/no_deck.log"; then
  echo "$check: missing deck failed as it must"
  passed=$((passed + 1))
else
  echo "$check: missing deck passed (exit $code)"
  failed=$((failed + 1))
fi

echo "$check: $passed passed, $failed failed"
[ $failed -eq 0 ]
