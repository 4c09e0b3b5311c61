#!/usr/bin/env bash
# RTL lint
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${LINT_BUILD:-build/lint}
mkdir -p "$build"

# Read the file list from design.json
# LINT_RTL_DIR takes the RTL from another folder and LINT_BUILD writes elsewhere, for the ECO's patched copy.
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
if [ ${#rtl[@]} -eq 0 ]; then
  echo "lint: design.json lists no RTL"
  exit 1
fi
if [ -n "${LINT_RTL_DIR:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$LINT_RTL_DIR/}")
  for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "lint: $file does not exist"; exit 1; }
  done
  echo "lint: ${#rtl[@]} RTL files from $LINT_RTL_DIR"
fi

# Give the kit cells port-only stubs
cat > "$build/kit_stubs.v" <<'STUBS'
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
STUBS

# Lint each level in Verilator
for top in fdb_slice fdb_top; do
  echo "lint: verilator $top"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MODDUP --top-module "$top" "$build/kit_stubs.v" "${rtl[@]}"
done

# Elaborate and synthesise each level in Yosys
for top in fdb_slice fdb_top; do
  echo "lint: yosys $top"
  yosys -q -p "read_verilog -lib $build/kit_stubs.v; read_slang ${rtl[*]} --top $top; hierarchy -check -top $top; proc; check -assert" > "$build/yosys_$top.log" 2>&1 \
    || { tail -20 "$build/yosys_$top.log"; echo "lint: yosys failed on $top"; exit 1; }
done
echo "lint: clean"
