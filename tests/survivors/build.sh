#!/usr/bin/env bash
# Build the side-by-side simulation of the original RTL and the mutated copy
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(git -C $here rev-parse --show-toplevel 2>/dev/null || pwd)}
out=${OUT:-$repo/build/survivors}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 $here/make_mutant.py $repo $out/mut
cd $repo
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 --Mdir $out/obj --top-module equiv_tb -o equiv \
  tb/dmap_tb_pkg.sv $here/equiv_tb.sv rtl/*.sv rtl/ihp/*.sv $out/mut/*.sv tb/dmap_tb_decoder.sv \
  tests/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the same without assertions, for resets below the minimum, which the RTL's assertions exclude
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -DFUNCTIONAL --x-initial unique --x-assign unique --no-assert -j 4 --Mdir $out/obj_noassert --top-module equiv_tb -o equiv \
  tb/dmap_tb_pkg.sv $here/equiv_tb.sv rtl/*.sv rtl/ihp/*.sv $out/mut/*.sv tb/dmap_tb_decoder.sv \
  tests/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
