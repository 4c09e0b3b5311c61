#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RESET_BUILD:-build/reset_sim}
rtl_dir=${RTL_DIR:-rtl}
# RESET_TB takes the testbench from another file, for the ECO's patched copy
tb=${RESET_TB:-tests/reset_xsim_tb.sv}
mkdir -p "$build"

fail() {
  echo "reset_xsim: $*"
  echo "reset_xsim: FAIL"
  exit 1
}

# Check the tools and the kit model
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Icarus 12 rejects the constant function build_mask of fdb_hash.sv, so 13 is needed.
version=$(iverilog -V 2>&1 | head -n 1)
echo "reset_xsim: $(command -v iverilog): $version"
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later is needed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_sram="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_sram" ] || fail "$kit_sram does not exist"

# Read the RTL list from design.json, taking the files from the RTL folder
mapfile -t rtl < <(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl_dir")
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done
echo "reset_xsim: ${#rtl[@]} RTL files from $rtl_dir"
[ -f "$tb" ] || fail "$tb does not exist"
[ -z "${RESET_TB:-}" ] || echo "reset_xsim: testbench $tb"

# Copy the SRAM model without its specify block and its OR-on-write
# Icarus rejects the timing checks of the kit model, and with the OR a clear
# of a macro that starts unknown would leave it unknown.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
  "$kit_sram" > "$build/fakeram_256x64.v"
if grep -q -E 'specify|\| \(mem\[addr_in\]\)' "$build/fakeram_256x64.v" || ! grep -q 'mem\[addr_in\] <= (wd_in);' "$build/fakeram_256x64.v"; then
  fail "could not correct $kit_sram"
fi

# Write a latch and AND model of the clock gate cell
cat > "$build/ICGx1_ASAP7_75t_L.v" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Compile
start=$(date +%s)
echo "reset_xsim: compiling fdb_top and reset_xsim_tb in Icarus"
if ! iverilog -g2012 -o "$build/reset_xsim.vvp" -s reset_xsim_tb "$tb" "${rtl[@]}" \
    "$build/fakeram_256x64.v" "$build/ICGx1_ASAP7_75t_L.v" > "$build/compile.log" 2>&1; then
  head -n 20 "$build/compile.log"
  fail "Icarus could not compile the RTL, see $build/compile.log"
fi
if [ -s "$build/compile.log" ]; then
  echo "reset_xsim: compiler messages:"
  sed 's/^/  /' "$build/compile.log" | head -n 20
fi

# Run, with a time limit
echo "reset_xsim: running"
timeout 600 vvp -n "$build/reset_xsim.vvp" > "$build/run.log" 2>&1
code=$?
grep '^reset_xsim_tb:' "$build/run.log"
echo "reset_xsim: took $(( $(date +%s) - start )) s, log in $build/run.log"
[ $code -eq 0 ] || fail "the simulation stopped with code $code"
last=$(grep '^reset_xsim_tb:' "$build/run.log" | tail -n 1)
[ "$last" = "reset_xsim_tb: PASS" ] || fail "the testbench did not pass"
echo "reset_xsim: PASS"
