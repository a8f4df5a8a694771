#!/usr/bin/env bash
# Every survivor against the original in functional use, from random and all-ones starts, then in
# test mode with scan_en low, and with resets below the minimum, which the specification excludes.
here=$(cd "$(dirname "$0")" && pwd)
base=${OUT:-$(git -C $here rev-parse --show-toplevel)/build/survivors}
out=$base/runs
mkdir -p $out
run_us=${RUN_US:-6000}
jobs=()
for mutant in 0 5 92 96 98 108 109; do
  for seed in 1 2 3 4 5 6 7 8; do
    start=2; [ $seed -gt 6 ] && start=1
    jobs+=("functional_${mutant}_$seed|obj/equiv +mutant=$mutant +seed=$seed +run_us=$run_us +verilator+seed+$((seed * 7 + mutant)) +verilator+rand+reset+$start")
  done
  for seed in 1 2; do
    jobs+=("test_mode_${mutant}_$seed|obj/equiv +mutant=$mutant +seed=$((seed + 20)) +run_us=$run_us +test_mode=1 +verilator+seed+$((seed * 7 + mutant)) +verilator+rand+reset+2")
    jobs+=("short_${mutant}_$seed|obj_noassert/equiv +mutant=$mutant +seed=$((seed + 30)) +run_us=$run_us +short_resets=3 +verilator+seed+$((seed * 7 + mutant)) +verilator+rand+reset+2")
  done
done
cd $base
printf '%s\n' "${jobs[@]}" | xargs -P 4 -I{} bash -c 'name=${1%%|*}; command=${1#*|}; $command > runs/$name.log 2>&1' _ {}
for log in $out/functional_*.log $out/test_mode_*.log $out/short_*.log; do
  printf '%-18s %-10s | %s | %s | %s\n' "$(basename $log .log)" "$(grep -h '^EQUIVALENT\|^DIFFERENT' $log || echo NO_VERDICT)" \
    "$(grep -h '^resets' $log | sed 's/resets: //')" \
    "$(grep -h '^mutated state' $log | sed 's/mutated state: differs from the original in //; s/, and at the release of /; at /; s/resets that clear it/releases/')" "$(grep -h '^outputs' $log | sed 's/outputs: //')"
done

# Every survivor must match the original in functional use and in test mode.
status=0
for log in $out/functional_*.log $out/test_mode_*.log; do
  grep -q '^EQUIVALENT' $log || { echo "survivors: FAIL ($(basename $log .log) is not equivalent)"; status=1; }
done
exit $status
