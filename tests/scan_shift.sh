#!/usr/bin/env bash
# Scan shift simulation of the final netlists
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/scan_sim}
slice_netlist=${SLICE_NETLIST:-build/fdb_slice/final/fdb_slice.v}
top_netlist=${TOP_NETLIST:-build/fdb_top/final/fdb_top.v}
threads=${SCAN_THREADS:-2}
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(slice top)

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the tools and the kit files
for tool in yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
kit_sram="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
[ -d "$liberty_dir" ] || fail "$liberty_dir does not exist"
[ -f "$kit_sram" ] || fail "$kit_sram does not exist"
echo "scan_shift: $(verilator --version), $(yosys -V | cut -d ' ' -f 1-2)"

# Copy the SRAM model without its specify block
mkdir -p "$build"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
  "$kit_sram" > "$build/fakeram_256x64.v"
grep -q specify "$build/fakeram_256x64.v" && fail "could not remove the specify block of $kit_sram"

verdicts=()
failed=0
for level in "${levels[@]}"; do
  case "$level" in
    slice) top=fdb_slice; netlists=("$slice_netlist") ;;
    top) top=fdb_top; netlists=("$slice_netlist" "$top_netlist") ;;
    *) fail "unknown level $level (give slice, top or both)" ;;
  esac
  work="$build/$level"
  rm -rf "$work"
  mkdir -p "$work"
  start=$(date +%s)
  echo "scan_shift: level $top from ${netlists[*]}"
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "$netlist does not exist"
  done

  # Read the netlists into a graph
  if ! yosys -q -l "$work/yosys.log" -p "read_verilog ${netlists[*]}; write_json $work/netlist.json" > /dev/null 2>&1; then
    tail -n 5 "$work/yosys.log"
    fail "yosys could not read the netlists of $top"
  fi

  # Write the cell models, trace the chains and prepare the bench
  python3 tests/scan_shift.py models --json "$work/netlist.json" --liberty-dir "$liberty_dir" --skip fakeram_256x64 \
    --out "$work/cells.v" --cells "$work/cells.json" || fail "no cell models for $top"
  python3 tests/scan_shift.py trace --json "$work/netlist.json" --cells "$work/cells.json" --top "$top" \
    --out "$work/trace.json" || fail "could not trace the chains of $top"
  python3 tests/scan_shift.py wrapper --json "$work/netlist.json" --top "$top" --out "$work/wrapper.v" \
    --parameters "$work/parameters" || fail "could not write the wrapper of $top"
  python3 tests/scan_shift.py stimulus --trace "$work/trace.json" --out "$work/stimulus.txt" \
    || fail "could not write the stimulus of $top"

  # Build the bench in Verilator
  # The top builds the slice once as a block of its own. That build failed
  # once in four with an error in a precompiled header, so a failed block
  # build is repeated flat, which takes about two minutes longer.
  printf '`verilator_config\nhier_block -module "fdb_slice"\n' > "$work/hierarchy.vlt"
  hierarchy=()
  [ "$top" = fdb_top ] && hierarchy=(--hierarchical "$work/hierarchy.vlt")
  built=0
  while [ $built -eq 0 ]; do
    echo "scan_shift: building $top in Verilator with $threads threads${hierarchy[*]:+, the slice as a block}"
    rm -rf "$work/obj"
    # shellcheck disable=SC2046
    if timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MULTIDRIVEN -Wno-COMBDLY --top-module scan_shift_tb $(cat "$work/parameters") -o scan_sim \
        --Mdir "$work/obj" -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${hierarchy[@]}" \
        tests/scan_shift_tb.sv "$work/wrapper.v" "$work/cells.v" "$build/fakeram_256x64.v" "${netlists[@]}" \
        > "$work/build.log" 2>&1; then
      built=1
    elif [ ${#hierarchy[@]} -gt 0 ]; then
      grep -m 3 -E '%Error|error:' "$work/build.log"
      echo "scan_shift: the block build failed, repeating it flat"
      hierarchy=()
    else
      grep -m 5 -E '%Error|error:' "$work/build.log"
      fail "Verilator could not build $top, see $work/build.log"
    fi
  done
  echo "scan_shift: built in $(( $(date +%s) - start )) s"

  # Shift and check
  timeout 1200 "$work/obj/scan_sim" "+stimulus=$work/stimulus.txt" "+dump=$work/dump.txt" > "$work/run.log" 2>&1
  code=$?
  grep '^scan_shift_tb:' "$work/run.log" | grep -v 'cycles shifted'
  if [ $code -ne 0 ]; then
    tail -n 5 "$work/run.log"
    echo "scan_shift: the simulation of $top stopped with code $code"
    failed=1
    verdicts+=("FAIL $top (simulation stopped)")
    continue
  fi
  if python3 tests/scan_shift.py check --trace "$work/trace.json" --stimulus "$work/stimulus.txt" --dump "$work/dump.txt" \
      | tee "$work/check.log"; then
    verdicts+=("PASS $top, $(python3 -c 'import json,sys; c=json.load(open(sys.argv[1]))["chains"]; print(len(c), "chains of", min(x["length"] for x in c), "to", max(x["length"] for x in c), "flops")' "$work/trace.json"), $(( $(date +%s) - start )) s")
  else
    failed=1
    verdicts+=("FAIL $top, $(( $(date +%s) - start )) s")
  fi
done

# Report each level
for verdict in "${verdicts[@]}"; do
  echo "scan_shift: $verdict"
done
if [ $failed -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
