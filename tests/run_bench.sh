#!/usr/bin/env bash
# Testbench build and runs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Read file lists and runs from design.json
# BENCH_RTL_DIR takes the RTL from another folder, BENCH_EXTRA adds files to
# the build and BENCH_RUNS replaces the runs, for the SRAM access count.
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ -n "${BENCH_RTL_DIR:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$BENCH_RTL_DIR/}")
fi
if [ -n "${BENCH_EXTRA:-}" ]; then
  read -r -a extra <<< "$BENCH_EXTRA"
  bench+=("${extra[@]}")
fi
if [ -n "${BENCH_RUNS:-}" ]; then
  mapfile -t runs <<< "$BENCH_RUNS"
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "run_bench: design.json lists no RTL, bench files or runs"
  exit 1
fi

# Copy the SRAM model without its OR-on-write
kit_sram="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x64.v"
sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit_sram" > "$build/fakeram_256x64.v"
if grep -q '| (mem\[addr_in\])' "$build/fakeram_256x64.v" || ! grep -q 'mem\[addr_in\] <= (wd_in);' "$build/fakeram_256x64.v"; then
  echo "run_bench: could not correct $kit_sram"
  exit 1
fi

# Write a latch and AND model of the clock gate cell
cat > "$build/ICGx1_ASAP7_75t_L.v" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build
echo "run_bench: building fdb_tb"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module fdb_tb -o fdb_tb \
    --Mdir "$build/obj" -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${rtl[@]}" "$build/fakeram_256x64.v" "$build/ICGx1_ASAP7_75t_L.v" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# Run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr ',=' '__').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/fdb_tb" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -E '^(FIGURE |SRAM_ACCESS |- |\s*$)' "$log" | tail -n 1)
  cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-24s %6.1f s  %s cycles\n' "$name" "$seconds" "${cycles:-?}"
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %6.1f s  %s cycles  (%s)\n' "$name" "$seconds" "${cycles:-?}" "$log"
    grep -m 3 -E '^ERROR|%Error|BENCH FAIL' "$log" | sed 's/^/     /'
  fi
  grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/     /'
done
echo "run_bench: all runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
