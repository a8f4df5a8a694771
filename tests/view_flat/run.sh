#!/usr/bin/env bash
# Slacks at three of dmap's ports in a test top, the block's slow and fast views against its flat netlist
# and SPEF of the same corner
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "view-flat: FAIL ($1)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

block=${BLOCK_DIR:-build/dmap_100mhz}
# Results go beside the block folder, which stays as its flow wrote it.
out=${VIEW_FLAT_OUT:-build/view_flat/$(basename "$block")}
report=${VIEW_FLAT_REPORT:-$out/view_flat.rpt}
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4

# A difference above 5 ps fails, the limit of make liberty-arcs. Both readings use one delay
# calculator and one SPEF, so only the view's tables, read between their load and transition
# points, and its checks can differ. The register that drives the input here gives the pin a
# real edge, which the view's input checks must follow through their transition tables.
tolerance_ps=5.0

# The slow corner holds the setup paths and the fast corner the hold paths, so both are read.
corners="slow fast"
mkdir -p "$out" "$(dirname "$report")"
used='core_clk|edec_llr_valid|cdec_llr_data\[0\]|edec_ext_data\[0\]'
for corner in $corners; do
  spef=$block/views/dmap_$corner.spef
  [ -f "$spef" ] || fail "missing $spef"
  awk -f tests/view_flat/ground_coupling.awk "$spef" > "$out/dmap_$corner.spef" 2> "$out/ground_coupling_$corner.log" \
    || fail "cannot ground the coupling capacitors of $spef"
  for reading in view flat; do
    start=$(date +%s)
    log=$out/${reading}_$corner.log
    BLOCK_DIR=$block BLOCK_SPEF=$out/dmap_$corner.spef READING=$reading CORNER=$corner VIEW_FLAT_OUT=$out timeout 1200 \
      sta -no_init -exit -threads "$threads" tests/view_flat/slacks.tcl > "$log" 2>&1 \
      || fail "$reading reading at $corner failed, see $log"
    grep -q "^Error" "$log" && fail "$reading reading at $corner has errors, see $log"
    echo "view-flat: $reading reading at $corner $(( $(date +%s) - start )) s"
  done

  # Every SPEF net must land. The only warning allowed is a port that the test top leaves open.
  unexpected=$(grep "^Warning" "$out/flat_$corner.log" | grep -v -E "^Warning 1655: .* (\S+) not connected to net u_dmap/\1\.$" || true)
  [ -z "$unexpected" ] || fail "flat reading at $corner warns: $(echo "$unexpected" | head -1), see $out/flat_$corner.log"
  grep -E "^Warning 1655: .* ($used) not connected" "$out/flat_$corner.log" && fail "a used port's SPEF net is not joined at $corner"
  grep -q "^Warning" "$out/view_$corner.log" && fail "view reading at $corner warns: $(grep -m1 "^Warning" "$out/view_$corner.log")"
done

# Table, one row a corner, path and check
for reading in view flat; do
  for corner in $corners; do
    [ -s "$out/slacks_${reading}_$corner.txt" ] || fail "no slacks in $out/slacks_${reading}_$corner.txt"
    sed "s/^/$corner /" "$out/slacks_${reading}_$corner.txt"
  done > "$out/slacks_$reading.txt"
done
awk -v tolerance="$tolerance_ps" -v block="$block" -v expected=$(( 6 * $(echo $corners | wc -w) )) '
  FNR == 1 { file++ }
  NF != 6 { bad = 1; exit }
  file == 1 { key = $1 " " $2 " " $3; view[key] = $4; order[++rows] = key; next }
  file == 2 { key = $1 " " $2 " " $3; flat[key] = $4; flat_end[key] = $6 }
  END {
    if (bad || rows != expected) { print "view-flat: FAIL (cannot read six slacks per reading and corner)"; exit 1 }
    printf "view-flat: %s, slacks in ns\n", block
    printf "%-6s %-16s %-6s %9s %9s %10s  %s\n", "corner", "path", "check", "view", "flat", "diff (ps)", "flat endpoint"
    for (row = 1; row <= rows; row++) {
      key = order[row]
      if (!(key in flat)) { print "view-flat: FAIL (no flat slack for " key ")"; exit 1 }
      difference = (view[key] - flat[key]) * 1000
      if (difference > worst || -difference > worst) worst = (difference < 0 ? -difference : difference)
      split(key, part, " ")
      printf "%-6s %-16s %-6s %9.4f %9.4f %+10.1f  %s\n", part[1], part[2], part[3], view[key], flat[key], difference, flat_end[key]
      if (difference > tolerance || -difference > tolerance) failed++
    }
    if (failed)
      printf "view-flat: FAIL %d of %d slacks differ by more than %.1f ps (worst %.1f ps)\n", failed, rows, tolerance, worst
    else
      printf "view-flat: PASS every slack within %.1f ps (worst %.1f ps)\n", tolerance, worst
    exit failed ? 1 : 0
  }
' "$out/slacks_view.txt" "$out/slacks_flat.txt" > "$report" || status=$?
cat "$report"
exit ${status:-0}
