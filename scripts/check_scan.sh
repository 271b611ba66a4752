#!/bin/bash
# Scan shift simulation through every chain: check_scan.sh DATABASE WORK_DIR
set -u

fail() {
  echo "$1"
  echo "SCAN CHECK FAIL"
  exit 1
}

database=${1:-}
work=${2:-build/checks/scan}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -f "$database" ] || fail "no database '$database'"
for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "no $tool on PATH"
done
rm -rf "$work"
mkdir -p "$work"

# Netlist and chain lengths
SCAN_DB=$database SCAN_WORK=$work openroad -threads 4 -exit -no_init -no_splash scripts/scan_chains.tcl >"$work/chains.log" 2>&1
traced=$?
grep -E "^(chain|flops on chains|off the chains)" "$work/chains.log"
[ $traced -eq 0 ] || fail "tracing failed, see $work/chains.log"

# Cell functions from Liberty
# read_liberty leaves the clock gate's latch out, so our own model stands in.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" ||
  fail "yosys could not write the cell models"

# Build and shift
sram=$kit/sg13g2_sram/verilog
verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique +define+FUNCTIONAL -Mdir "$work/obj" \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v "$work/cells.v" "$work/netlist.v" \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v >"$work/build.log" 2>&1 ||
  fail "Verilator build failed, see $work/build.log"
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+5 $(cat "$work/chains.args") >"$work/shift.log" 2>&1
grep -E "^chain" "$work/shift.log"
grep -q "^SCAN SHIFT PASS" "$work/shift.log" || fail "shift failed, see $work/shift.log"
echo "SCAN CHECK PASS"
