#!/usr/bin/env bash
# SRAM access count on a clock gate that drops writes
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/sram_count_bad
recipe=tests/cases/sram_gate_drops_writes.sed
mkdir -p "$build/rtl"

# Copy the RTL and close each SRAM's clock gate in its write cycles
echo "check_sram_count_fails: applying $recipe to a copy of the RTL"
rm -f "$build"/rtl/*.sv
cp rtl/*.sv "$build/rtl/"
sed -f "$recipe" rtl/fdb_sram_256x64.sv > "$build/rtl/fdb_sram_256x64.sv"
if cmp -s rtl/fdb_sram_256x64.sv "$build/rtl/fdb_sram_256x64.sv"; then
  echo "check_sram_count_fails: the recipe changed nothing"
  exit 1
fi
diff rtl/fdb_sram_256x64.sv "$build/rtl/fdb_sram_256x64.sv" | sed 's/^/  /'

# Count on the faulty copy, which must fail on the dropped writes
BENCH_RTL_DIR="$build/rtl" COUNT_BUILD="$build" tests/count_sram_accesses.sh > "$build/check.log" 2>&1
code=$?
grep -m 4 -E 'ERROR|FAIL|PASS' "$build/check.log" "$build/test_workload.log" | sed 's/^/  /'
if [ $code -eq 0 ]; then
  echo "check_sram_count_fails: the count passed a clock gate that drops writes"
  exit 1
fi
if ! grep -q 'found its clock gate closed' "$build/test_workload.log"; then
  echo "check_sram_count_fails: the count failed, but not on a closed clock gate (see $build/check.log)"
  exit 1
fi
echo "check_sram_count_fails: the count rejected the clock gate that drops writes, as it must"
