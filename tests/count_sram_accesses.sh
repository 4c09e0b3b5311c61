#!/usr/bin/env bash
# SRAM access count on the workload
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${COUNT_BUILD:-build/sram_count}
mkdir -p "$build"

# Run the workload with a counter bound into every SRAM wrapper
echo "count_sram_accesses: running the workload with the access counter"
BENCH_BUILD="$build" BENCH_EXTRA=tests/sram_access_count.sv BENCH_RUNS="+test=workload" tests/run_bench.sh > "$build/bench.log" 2>&1
bench_code=$?
log="$build/test_workload.log"
if [ ! -f "$log" ]; then
  echo "count_sram_accesses: the workload did not run, see $build/bench.log"
  exit 1
fi

# Sum the counts by slice and derive the SRAM power
# Each rising and each falling edge at a macro's clock pin costs 1.345 pJ by
# the macro's Liberty, and the specification adds 1.5 mW to each instance.
# Its leakage and its input pins' energy do not depend on the clock gate and
# are left out.
python3 - "$log" "$bench_code" <<'PYTHON'
import re
import sys

log, bench_code = sys.argv[1], int(sys.argv[2])
pattern = re.compile(r"SRAM_ACCESS \S*u_slice(\d)\.u_bank(\d)\.(\S+)\.u_access_count "
                     r"cycles (\d+) reads (\d+) writes (\d+) edges (\d+) missed (\d+) extra (\d+)$")
counts = []
for line in open(log):
    if line.startswith("SRAM_ACCESS"):
        match = pattern.match(line.strip())
        if not match:
            print(f"count_sram_accesses: unparsed line: {line.strip()}")
            sys.exit(1)
        slice_index, bank, macro = int(match[1]), int(match[2]), match[3]
        cycles, reads, writes, edges, missed, extra = (int(match[i]) for i in range(4, 10))
        counts.append((slice_index, bank, macro, cycles, reads, writes, edges, missed, extra))
if len(counts) != 80:
    print(f"count_sram_accesses: {len(counts)} counters reported, 80 expected")
    sys.exit(1)

period_ns = 0.941
cycle_pj = 2 * 1.345
added_mw = 1.5
print("Slice 0, by macro (per cycle of the whole workload run)")
print(f"{'macro':<28} {'reads':>7} {'writes':>7} {'edges':>7} {'access rate':>12} {'clock mW':>9}")
for slice_index, bank, macro, cycles, reads, writes, edges, missed, extra in counts:
    if slice_index == 0:
        name = f"u_bank{bank}.{macro}"
        rate = (reads + writes) / cycles
        print(f"{name:<28} {reads:>7} {writes:>7} {edges:>7} {rate:>12.4f} {rate * cycle_pj / period_ns:>9.3f}")
print()
print(f"{'slice':<6} {'cycles':>7} {'reads':>7} {'writes':>7} {'accesses a cycle':>17} {'SRAM mW':>8}")
failures = 0
for slice_index in range(8):
    rows = [row for row in counts if row[0] == slice_index]
    cycles = rows[0][3]
    reads = sum(row[4] for row in rows)
    writes = sum(row[5] for row in rows)
    rate = (reads + writes) / cycles
    sram_mw = rate * cycle_pj / period_ns + len(rows) * added_mw
    print(f"{slice_index:<6} {cycles:>7} {reads:>7} {writes:>7} {rate:>17.4f} {sram_mw:>8.2f}")
    failures += sum(row[7] + row[8] for row in rows)
    for row in rows:
        if row[6] != row[4] + row[5]:
            print(f"count_sram_accesses: slice {slice_index} {row[2]} had {row[6]} clock edges for {row[4] + row[5]} accesses")
            failures += 1
if bench_code != 0:
    print("count_sram_accesses: the workload run failed")
    sys.exit(1)
if failures:
    print(f"count_sram_accesses: FAIL, {failures} cycles in which a macro's clock did not follow its accesses")
    sys.exit(1)
print("count_sram_accesses: PASS, every macro was clocked exactly in the cycles that accessed it")
PYTHON
