#!/usr/bin/env bash
# Read-to-LLR latency of the RTL against the specification's bound of 14 cycles
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "latency: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/models/sg13g2_slgcp_1.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $models $rtl tests/latency/dmap_latency_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

out=build/latency
mkdir -p $out

# build and run
timeout 1200 verilator --binary --timing --assert -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL +incdir+tests/common --top-module dmap_latency_tb -Mdir $out/obj -o sim \
  $models $rtl tests/latency/dmap_latency_tb.sv > $out/build.log 2>&1 \
  || fail "Verilator build failed, see $out/build.log"

status=0
timeout 1200 $out/obj/sim > $out/run.log 2>&1 || status=$?
grep -E '^pass [0-9]+:' $out/run.log || true
[ $status -eq 0 ] || fail "simulation exited with status $status, see $out/run.log"
grep -q 'LATENCY FAIL' $out/run.log && fail "$(grep -m1 'LATENCY FAIL' $out/run.log)"
result=$(grep -E '^LATENCY PASS' $out/run.log) || fail "no result line in $out/run.log"
echo "latency: PASS (${result#LATENCY PASS: })"
