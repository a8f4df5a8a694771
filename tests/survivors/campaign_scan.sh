#!/usr/bin/env bash
# With scan_en high the unreset datapath reaches the outputs, so both copies start from the
# same state here (all zeros or all ones) and only the mutant can set them apart.
here=$(cd "$(dirname "$0")" && pwd)
base=${OUT:-$(git -C $here rev-parse --show-toplevel)/build/survivors}
out=$base/runs
mkdir -p $out
run_us=${RUN_US:-6000}
jobs=()
for mutant in 0 5 92 96 98 108 109; do
  for start in 0 1; do
    for seed in 1 2; do
      jobs+=("scan_same_${mutant}_${start}_$seed|obj/equiv +mutant=$mutant +seed=$seed +run_us=$run_us +scan_en=1 +verilator+rand+reset+$start")
    done
  done
done
cd $base
printf '%s\n' "${jobs[@]}" | xargs -P 4 -I{} bash -c 'name=${1%%|*}; command=${1#*|}; $command > runs/$name.log 2>&1' _ {}
for log in $out/scan_same_*.log; do
  printf '%-22s %s | %s | %s\n' "$(basename $log .log)" "$(grep -h '^EQUIVALENT\|^DIFFERENT' $log || echo NO_VERDICT)" \
    "$(grep -h '^mutated state' $log | sed 's/mutated state: //')" "$(grep -h '^outputs' $log | sed 's/outputs: //')"
done

status=0
for log in $out/scan_same_*.log; do
  grep -q '^EQUIVALENT\|^DIFFERENT' $log || { echo "survivors: FAIL ($(basename $log .log) gave no verdict)"; status=1; }
done
exit $status
