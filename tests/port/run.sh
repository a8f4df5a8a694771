#!/usr/bin/env bash
# IHP netlist against the sky130 reference: the same LLR beats on the same core_clk cycles
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "port-compare: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

for tool in yosys verilator timeout cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

ihp_netlist=${BUILD_DIR:-build/dmap}/1_synth.v
sky130_netlist=${REFERENCE_DIR:-build/reference}/dmap_sky130.v
ihp_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sky130_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/models/sg13g2_slgcp_1.v"
sky130_models="rtl/sky130/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
bench=tests/port/dmap_port_tb.sv
for file in $ihp_netlist $sky130_netlist $ihp_liberty $sky130_liberty $ihp_models $sky130_models $bench; do
  [ -f "$file" ] || fail "missing $file"
done

out=build/port
mkdir -p $out

# One kit's netlist: cell models from its Liberty (which leaves out the clock gate,
# so the project's model stands in), then a Verilator build and the run.
simulate() {
  local kit=$1 netlist=$2 liberty=$3 models=$4
  timeout 600 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/${kit}_cells.v" \
    > $out/${kit}_cells.log 2>&1 || fail "$kit: read_liberty failed, see $out/${kit}_cells.log"
  timeout 1800 verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    +incdir+tests/common --top-module dmap_port_tb -Mdir $out/$kit -o sim $bench $netlist $out/${kit}_cells.v $models \
    > $out/${kit}_build.log 2>&1 || fail "$kit: Verilator build failed, see $out/${kit}_build.log"
  local status=0
  timeout 1800 $out/$kit/sim +verilator+rand+reset+0 > $out/$kit.log 2>&1 || status=$?
  [ $status -eq 0 ] || fail "$kit: simulation exited with status $status, see $out/$kit.log"
  grep -q 'PORT FAIL' $out/$kit.log && fail "$kit: $(grep -m1 'PORT FAIL' $out/$kit.log)"
  grep -q '^PORT DONE' $out/$kit.log || fail "$kit: no result line in $out/$kit.log"
  grep -E '^(core|enhanced) ' $out/$kit.log > $out/$kit.beats || fail "$kit: no LLR beats"
  echo "port-compare $kit: $(grep -m1 '^PORT DONE' $out/$kit.log | sed 's/^PORT DONE: //')"
}

simulate ihp $ihp_netlist $ihp_liberty "$ihp_models"
simulate sky130 $sky130_netlist $sky130_liberty "$sky130_models"

# every beat, with its cycle, last flag and data, on both links
for link in core enhanced; do
  grep "^$link " $out/ihp.beats > $out/ihp.$link || fail "ihp: no $link beats"
  grep "^$link " $out/sky130.beats > $out/sky130.$link || fail "sky130: no $link beats"
  if ! cmp -s $out/ihp.$link $out/sky130.$link; then
    line=$( (cmp $out/ihp.$link $out/sky130.$link || true) | sed -n 's/.* line \([0-9]*\).*/\1/p')
    fail "$link link differs from beat ${line:-?}: IHP '$(sed -n "${line:-1}p" $out/ihp.$link)', sky130 '$(sed -n "${line:-1}p" $out/sky130.$link)'"
  fi
  echo "port-compare $link: $(wc -l < $out/ihp.$link) beats identical in cycle, last flag and data"
done
echo "port-compare: PASS"
