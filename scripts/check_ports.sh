#!/bin/bash
# Output ports of every bench run against release 1.0: [RTL_DIR=DIR] [BASE=COMMIT] check_ports.sh [WORK_DIR]
set -u

fail() {
  echo "$1"
  echo "PORT CHECK FAIL"
  exit 1
}

work=${1:-build/checks/ports}
base=${BASE:-393a5ed}
rtl_dir=${RTL_DIR:-rtl}
jobs=${PORT_JOBS:-3}
for tool in git verilator python3 awk paste patch; do
  command -v $tool >/dev/null || fail "no $tool on PATH"
done
[ -d "$rtl_dir" ] || fail "no folder $rtl_dir"
rm -rf "$work"
mkdir -p "$work/base" "$work/new"

# Release RTL, with the function mends made since
# Each patch in tests/ports changes the release's port behaviour on purpose,
# so the comparison holds everything else to the release.
git archive "$base" rtl design.json | tar -x -C "$work/base" || fail "cannot take rtl/ from $base"
for mend in tests/ports/*.patch; do
  [ -e "$mend" ] || continue
  patch -p1 -F0 -N --no-backup-if-mismatch -s -d "$work/base" -i "$PWD/$mend" || fail "cannot apply $mend to $base"
  echo "release tree mended by $mend"
done

# Design files of each tree, from its own design.json
design_files() {
  python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[2] + "/", 1) for f in json.load(open(sys.argv[1]))["files"]))' "$1" "$2"
}
base_files=$(design_files "$work/base/design.json" "$work/base/rtl") || fail "cannot read the design.json of $base"
new_files=$(design_files design.json "$rtl_dir") || fail "cannot read design.json"

# Bench, runs and clock period of the working tree
bench=$(python3 -c 'import json; d = json.load(open("design.json"))["bench"]; print(d["top"], " ".join(d["files"]))') ||
  fail "cannot read the bench from design.json"
bench_top=${bench%% *}
bench_files=${bench#* }
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' >"$work/runs.txt"
[ -s "$work/runs.txt" ] || fail "no bench runs in design.json"

# Build, with the kit's SRAM models and a behavioural clock gate cell
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  tests/scan/sg13g2_slgcp_1.v"
for tree in base new; do
  [ $tree = base ] && files=$base_files || files=$new_files
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --build-jobs $jobs \
    --Mdir "$work/$tree/obj" --top-module $bench_top -o bench \
    $models $files $bench_files tests/ports/frm_port_monitor.sv >"$work/$tree/build.log" 2>&1 ||
    fail "build of the $tree tree failed, see $work/$tree/build.log"
done

# Runs and comparison
count=0
while IFS= read -r plusargs; do
  run=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
  for tree in base new; do
    log="$work/$tree/run.$run.log"
    "$work/$tree/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period +port_trace="$work/$tree/$run" >"$log" 2>&1 ||
      fail "run $run of the $tree tree exited with an error, see $log"
    for clock in core ring; do
      [ -s "$work/$tree/$run.$clock" ] || fail "run $run of the $tree tree left no $clock trace"
    done
  done
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/new/run.$run.log" | tail -n 1)

  # First difference of each clock's trace, and the earlier of the two
  for clock in core ring; do
    cmp -s "$work/base/$run.$clock" "$work/new/$run.$clock" && continue
    paste -d '|' "$work/base/$run.$clock" "$work/new/$run.$clock" | awk -F '|' -v run="$run" '
      $1 != $2 {
        if ($1 == "" || $2 == "") {
          split($1 $2, line, " ")
          printf "%s run %s: the %s trace ends before %s cycle %s (%s ns)\n", line[3], run,
            ($1 == "" ? "release" : "working tree"), line[1], line[2], line[3]
          exit
        }
        fields = split($1, old, " ")
        split($2, new, " ")
        for (i = 4; i < fields; i += 2)
          if (old[i + 1] != new[i + 1]) {
            printf "%s run %s: %s cycle %s (%s ns): %s is %s, release gives %s\n", old[3], run,
              old[1], old[2], old[3], old[i], new[i + 1], old[i + 1]
            exit
          }
        printf "%s run %s: traces part at %s cycle %s\n", old[3], run, old[1], old[2]
        exit
      }'
  done >"$work/$run.diff"
  if [ -s "$work/$run.diff" ]; then
    sort -g "$work/$run.diff" | head -n 1 | cut -d ' ' -f 2-
    echo "bench verdict on the working tree: ${verdict:-none}"
    fail "ports differ from $base"
  fi

  lines=$(cat "$work/new/$run.core" "$work/new/$run.ring" | wc -l)
  echo "run $run: $lines port samples equal, ${verdict:-no bench verdict}"
  count=$((count + 1))
done <"$work/runs.txt"

echo "PORT CHECK PASS: $count runs equal to $base"
