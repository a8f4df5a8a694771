#!/usr/bin/env bash
# Four-state run in Icarus of the RTL and the synthesized netlist, or of a routed database, with the kit's cell models
set -Eeuo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "four-state: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

# FINAL_ODB selects the routed database instead of the RTL and the synthesized netlist.
final_odb=${FINAL_ODB:-}
tools="iverilog vvp python3 timeout"
[ -z "$final_odb" ] || tools="$tools openroad"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# SOURCE_ROOT is the folder that holds the level's design.json, rtl/ and tests/cases/,
# such as an ECO's patched copy. The runs start there to read its case files.
root=${SOURCE_ROOT:-.}
prefix=${SOURCE_ROOT:+$SOURCE_ROOT/}
[ -f ${prefix}design.json ] || fail "missing ${prefix}design.json"
bench=tests/four_state/dmap_four_state_tb.sv
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f for f in json.load(open(sys.argv[1] + "design.json"))["files"]))' "$prefix")
for file in $models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $rtl $bench; do
  [ -f "$file" ] || fail "missing $file"
done

out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p $out
run_folder=$(cd $out && pwd)

# Icarus does not run concurrent assertions, so they are left out here; the Verilator benches run them.
compile="iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I tests/common -s dmap_four_state_tb"
library="-l $cells/sg13g2_stdcell.v -l $cells/sg13g2_udp.v"

run() {
  local name=$1
  local status=0
  (cd $root && timeout 1800 vvp -n $run_folder/$name.vvp) > $out/$name.log 2>&1 || status=$?
  [ $status -eq 0 ] || fail "$name: vvp exited with status $status, see $out/$name.log"
  grep -q 'FOUR-STATE FAIL' $out/$name.log && fail "$name: $(grep -m1 'FOUR-STATE FAIL' $out/$name.log)"
  result=$(grep -E '^FOUR-STATE PASS' $out/$name.log) || fail "$name: no result line in $out/$name.log"
  echo "four-state $name: ${result#FOUR-STATE PASS: }"
}

# Every flop is renamed to a wrapper that adds a clock-to-Q delay to the kit's model.
run_netlist() {
  local name=$1
  local source=$2
  local rename=()
  local delayed=""
  [ -f "$source" ] || fail "missing $source"
  for master in $(grep -oE '^\s*sg13g2_\w+' "$source" | sort -u); do
    case $master in
      sg13g2_*lgcp*) ;;
      sg13g2_*df*|sg13g2_dl[hl]*)
        [ -f tests/four_state/${master}_q_delay.v ] || fail "$name: no delayed model for $master"
        rename+=(-e "s/^(\s*)$master /\1${master}_q_delay /")
        delayed="$delayed tests/four_state/${master}_q_delay.v"
        ;;
    esac
  done
  [ -n "$delayed" ] || fail "$name: no flops found in $source"
  sed -E "${rename[@]}" "$source" > $out/$name.v
  $compile -o $out/$name.vvp $bench $out/$name.v $delayed $models $library > $out/${name}_build.log 2>&1 \
    || fail "$name: Icarus build failed, see $out/${name}_build.log"
  run $name
}

# routed database, without fill, decap and antenna cells
if [ -n "$final_odb" ]; then
  [ -f "$final_odb" ] || fail "missing $final_odb"
  FINAL_ODB=$final_odb FINAL_NETLIST=$out/final_database.v timeout 600 \
    openroad -exit -no_init -threads 1 tests/four_state/write_netlist.tcl > $out/final_database.log 2>&1 \
    || fail "final: write_verilog failed, see $out/final_database.log"
  run_netlist final $out/final_database.v
  echo "four-state: PASS (final netlist of $final_odb)"
  exit 0
fi

# RTL
$compile -o $out/rtl.vvp $bench $rtl $models $library > $out/rtl_build.log 2>&1 \
  || fail "rtl: Icarus build failed, see $out/rtl_build.log"
run rtl

# synthesized netlist
run_netlist netlist ${BUILD_DIR:-build/dmap_100mhz}/1_synth.v

echo "four-state: PASS (RTL and netlist${SOURCE_ROOT:+, sources in $SOURCE_ROOT})"
