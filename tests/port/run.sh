#!/usr/bin/env bash
# IHP netlists against the sky130 reference: the same LLR beats on the same core_clk cycles
set -Eeuo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "port-compare: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

# FINAL_ODB adds the routed netlist of that database as a second IHP side.
final_odb=${FINAL_ODB:-}
tools="yosys verilator timeout awk"
[ -z "$final_odb" ] || tools="$tools openroad"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# SOURCE_ROOT is the folder that holds the level's rtl/ and tests/cases/, such as an ECO's
# patched copy. The runs start there to read its case files.
root=${SOURCE_ROOT:-.}
prefix=${SOURCE_ROOT:+$SOURCE_ROOT/}
ihp_netlist=${BUILD_DIR:-build/dmap_100mhz}/1_synth.v
sky130_netlist=${REFERENCE_DIR:-build/reference}/dmap_sky130.v
ihp_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sky130_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/models/sg13g2_slgcp_1.v"
sky130_models="${prefix}rtl/sky130/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
bench=tests/port/dmap_port_tb.sv
writer=tests/four_state/write_netlist.tcl
for file in $ihp_netlist $sky130_netlist $ihp_liberty $sky130_liberty $ihp_models $sky130_models $bench \
    ${final_odb:+$final_odb $writer}; do
  [ -f "$file" ] || fail "missing $file"
done

out=${PORT_OUT:-build/port}
mkdir -p $out
run_folder=$(cd $out && pwd)

# One netlist: cell models from its kit's Liberty (which leaves out the clock gate,
# so the project's model stands in), then a Verilator build and the run.
# A run passes only with its result line and exactly that many beats on each link.
simulate() {
  local name=$1 netlist=$2 liberty=$3 models=$4
  timeout 600 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/${name}_cells.v" \
    > $out/${name}_cells.log 2>&1 || fail "$name: read_liberty failed, see $out/${name}_cells.log"
  timeout 1800 verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    +incdir+tests/common --top-module dmap_port_tb -Mdir $out/$name -o sim $bench $netlist $out/${name}_cells.v $models \
    > $out/${name}_build.log 2>&1 || fail "$name: Verilator build failed, see $out/${name}_build.log"

  local status=0
  rm -f $out/$name.log
  (cd $root && timeout 1800 $run_folder/$name/sim +verilator+rand+reset+0) > $out/$name.log 2>&1 || status=$?
  [ $status -eq 0 ] || fail "$name: simulation exited with status $status, see $out/$name.log"
  grep -q 'PORT FAIL' $out/$name.log && fail "$name: $(grep -m1 'PORT FAIL' $out/$name.log)"
  local result
  result=$(grep -m1 '^PORT DONE' $out/$name.log) || fail "$name: run ended without its result line, see $out/$name.log"
  local expected
  expected=$(echo "$result" | sed -n 's/^PORT DONE: \([0-9][0-9]*\) beats a link.*/\1/p')
  [ -n "$expected" ] && [ "$expected" -gt 0 ] || fail "$name: unparsed result line '$result'"

  for link in core enhanced; do
    grep "^$link " $out/$name.log > $out/$name.$link || fail "$name: no $link beats"
    local count
    count=$(wc -l < $out/$name.$link)
    [ "$count" -eq "$expected" ] || fail "$name: $count $link beats printed, $expected in the result line"
  done
  echo "port-compare $name: ${result#PORT DONE: }"
}

# Beat by beat against the reference, cycle, last flag and data in one line.
# A beat that only one side has is a difference too.
compare() {
  local name=$1 link=$2
  local result
  result=$(awk -v reference=$out/sky130.$link -v side=$name '
    function shown(beat) { return beat == "" ? "no beat" : "\"" beat "\"" }
    {
      expected = ""
      getline expected < reference
      if ($0 != expected) {
        printf "beat %d: %s %s, sky130 %s", NR, side, shown($0), shown(expected)
        differs = 1
        exit
      }
    }
    END {
      if (!differs && (getline expected < reference) > 0) {
        printf "beat %d: %s no beat, sky130 %s", NR + 1, side, shown(expected)
        differs = 1
      }
      if (!differs)
        printf "%d", NR
      exit differs
    }' $out/$name.$link) || {
    echo "port-compare $name $link: differs at $result"
    return 1
  }
  echo "port-compare $name $link: $result beats identical in cycle, last flag and data"
}

# Routed netlist without physical-only cells, written the way the four-state check writes it.
# The harness holds test_mode and scan_en low and scan_in at zero.
if [ -n "$final_odb" ]; then
  rm -f $out/final_database.v
  FINAL_ODB=$final_odb FINAL_NETLIST=$out/final_database.v timeout 600 \
    openroad -exit -no_init -threads 1 $writer > $out/final_database.log 2>&1 \
    || fail "final: write_verilog failed, see $out/final_database.log"
  grep -q '^module dmap ' $out/final_database.v 2> /dev/null \
    || fail "final: no module dmap in $out/final_database.v, see $out/final_database.log"
fi

# runs
simulate ihp $ihp_netlist $ihp_liberty "$ihp_models"
if [ -n "$final_odb" ]; then
  simulate final $out/final_database.v $ihp_liberty "$ihp_models"
fi
simulate sky130 $sky130_netlist $sky130_liberty "$sky130_models"

# every pair is compared before the verdict
differing=0
for name in ihp ${final_odb:+final}; do
  for link in core enhanced; do
    compare $name $link || differing=$((differing + 1))
  done
done
[ $differing -eq 0 ] || fail "$differing link comparisons differ"
echo "port-compare: PASS (${final_odb:+final netlist of $final_odb, }synthesized netlist $ihp_netlist, reference $sky130_netlist)"
