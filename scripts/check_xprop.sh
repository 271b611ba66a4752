#!/bin/bash
# Four-state reset simulation of the RTL: [RTL_DIR=DIR] check_xprop.sh WORK_DIR [PATCHED_RTL...]
set -u

fail() {
  echo "$1"
  echo "XPROP CHECK FAIL"
  exit 1
}

work=${1:-build/checks/xprop}
shift
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool on PATH"
done
rm -rf "$work"
mkdir -p "$work"

# Design files, taken from RTL_DIR in place of rtl/ when it is set, and each
# patched copy in place of the file of its name
rtl_dir=${RTL_DIR:-rtl}
[ -d "$rtl_dir" ] || fail "no folder $rtl_dir"
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir") ||
  fail "cannot read design.json"
for patched in "$@"; do
  [ -f "$patched" ] || fail "no file $patched"
  name=$(basename "$patched")
  [[ " $files " == *"/$name "* ]] || fail "$name is not a design file"
  files=$(for file in $files; do [ "$(basename $file)" = "$name" ] && echo "$patched" || echo "$file"; done | tr '\n' ' ')
done

# Build and run
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
  tests/xprop/xprop_tb.sv $files $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v >"$work/build.log" 2>&1 ||
  fail "Icarus build failed, see $work/build.log"
vvp -n "$work/xprop.vvp" >"$work/run.log" 2>&1
grep -E "ns: |ring beats" "$work/run.log"
grep -q "^XPROP PASS" "$work/run.log" || fail "unknown outputs, see $work/run.log"
echo "XPROP CHECK PASS"
