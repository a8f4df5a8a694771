#!/usr/bin/env bash
# Scan shift through every chain of the latest stitched database, in Verilator with cells from Liberty
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan-shift: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

for tool in openroad yosys verilator timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

build=${BUILD_DIR:-build/dmap_100mhz}
if [ -z "${SCAN_ODB:-}" ]; then
  SCAN_ODB=$build/4_place.odb
  [ -f $build/6_final.odb ] && SCAN_ODB=$build/6_final.odb
fi
# An ECO level keeps the release's chains, so it names the release's chain report.
report=${SCAN_REPORT:-$build/reports/scan_chains.txt}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/models/sg13g2_slgcp_1.v"
bench=tests/scan/dmap_scan_tb.sv
for file in $SCAN_ODB $report $liberty $models $bench tests/scan/write_netlist.tcl; do
  [ -f "$file" ] || fail "missing $file"
done

out=${SCAN_OUT:-build/scan}
mkdir -p $out

# chain lengths, from the table at the head of the chain report
lengths=$(awk '
  NR == 1 { if ($1 != "chain" || $3 != "flops") { bad = 1; exit } next }
  /^$/ { exit }
  NF == 7 && $1 == chains && $3 ~ /^[0-9]+$/ && $5 == "scan_in[" $1 "]" && $6 == "scan_out[" $1 "]" {
    printf "+length%d=%d ", $1, $3
    chains++
    next
  }
  { bad = 1; exit }
  END { if (bad || chains != 8) exit 1 }
' chains=0 $report) || fail "cannot read eight chains from $report"

# netlist of the database, and cell models from the kit's Liberty
# read_liberty leaves out the clock gate, whose model is the project's own.
SCAN_ODB=$SCAN_ODB SCAN_NETLIST=$out/netlist.v timeout 600 openroad -exit -no_init tests/scan/write_netlist.tcl \
  > $out/netlist.log 2>&1 || fail "write_verilog failed, see $out/netlist.log"
timeout 600 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > $out/cells.log 2>&1 || fail "read_liberty failed, see $out/cells.log"

# build and run
timeout 1800 verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module dmap_scan_tb -Mdir $out/obj -o sim $bench $out/netlist.v $out/cells.v $models \
  > $out/build.log 2>&1 || fail "Verilator build failed, see $out/build.log"

status=0
timeout 600 $out/obj/sim $lengths > $out/run.log 2>&1 || status=$?
grep -E '^chain [0-9]+:' $out/run.log || true
[ $status -eq 0 ] || fail "simulation exited with status $status, see $out/run.log"
grep -q 'SCAN FAIL' $out/run.log && fail "$(grep -m1 'SCAN FAIL' $out/run.log)"
result=$(grep -E '^SCAN PASS' $out/run.log) || fail "no result line in $out/run.log"
echo "scan-shift: PASS ($SCAN_ODB, ${result#SCAN PASS: })"
