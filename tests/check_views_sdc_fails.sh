#!/usr/bin/env bash
# Read-back check of the hand-off SDC on faulty copies
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source=${VIEWS_SDC:-build/views/fdb_slice/fdb_slice_func_slow.sdc}
netlist=${SLICE_NETLIST:-build/fdb_slice/final/fdb_slice.v}
work=${VIEWS_CHECK_DIR:-build/views_check}
for file in "$source" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "check_views_sdc_fails: $file does not exist"
    exit 1
  fi
done
mkdir -p "$work"

# Take the slow corner's libraries from the platform, as the view sessions read them
platform=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/fdb_slice/config.mk" print-PLATFORM_DIR | sed -n 's/^PLATFORM_DIR: //p')
cells=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/fdb_slice/config.mk" print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')
if [ -z "$platform" ] || [ -z "$cells" ]; then
  echo "check_views_sdc_fails: could not read the platform's slow libraries"
  exit 1
fi
libraries="$cells $(ls "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*) $platform/lib/NLDM/fakeram_256x64.lib"

# Run the check on one file, and return its exit status
check() {
  local sdc=$1 log=$2
  CHECK_SDC="$sdc" CHECK_NETLIST="$netlist" CHECK_DESIGN=fdb_slice CHECK_LIBS="$libraries" \
    timeout 900 sta -no_init -no_splash -exit scripts/views/check_sdc.tcl > "$log" 2>&1
}

# Pass the hand-off file as written, so that the faulty copies fail for their fault alone
echo "check_views_sdc_fails: reading $source as written"
check "$source" "$work/written.log"
code=$?
grep '^check_sdc: ' "$work/written.log" | sed 's/^/  /'
if [ $code -ne 0 ] || ! grep -q '^check_sdc: PASS ' "$work/written.log"; then
  echo "check_views_sdc_fails: the check did not pass the file as written (see $work/written.log)"
  exit 1
fi

# Check one faulty copy, which must fail for the expected reason
run_case() {
  local name=$1 reason=$2
  sed -f "tests/cases/views_sdc_$name.sed" "$source" > "$work/$name.sdc"
  if cmp -s "$source" "$work/$name.sdc"; then
    echo "check_views_sdc_fails: tests/cases/views_sdc_$name.sed changed nothing in $source"
    return 1
  fi
  echo "check_views_sdc_fails: $name: $(diff "$source" "$work/$name.sdc" | grep -c '^>') lines changed"
  check "$work/$name.sdc" "$work/$name.log"
  local code=$?
  grep '^check_sdc: FAIL' "$work/$name.log" | head -n 6 | cut -c1-160 | sed 's/^/  /'
  if [ $code -eq 0 ]; then
    echo "check_views_sdc_fails: $name: the check passed a faulty SDC"
    return 1
  fi
  if ! grep -q -E "$reason" "$work/$name.log"; then
    echo "check_views_sdc_fails: $name: the check failed, but not as expected (see $work/$name.log)"
    return 1
  fi
  echo "check_views_sdc_fails: $name: rejected, as it must be"
}

# Misspell a port and a library cell, which read_sdc cannot match
# Source a file and keep a reference pin, which read back without a warning
status=0
run_case unmatched '^check_sdc: FAIL read_sdc: .*client_req_vaild' || status=1
run_case sourced '^check_sdc: FAIL line [0-9]+ is not plain: source ' || status=1
[ $status -eq 0 ] && echo "check_views_sdc_fails: both faulty SDC files were rejected"
exit $status
