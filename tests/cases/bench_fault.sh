#!/usr/bin/env bash
# usage: bench_fault.sh OUT_DIR
# The bench is built once on copies of three RTL files that carry five planted faults, each
# switched on by its plusarg. Every fault must fail the run that tests it, and the copies with no
# fault switched on must pass those runs.
set -uo pipefail

out=${1:?usage: bench_fault.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp

rm -rf "$out"
mkdir -p "$out/rtl"

# planted faults
cp rtl/finder_control.sv rtl/cluster_ring.sv rtl/correlator.sv "$out/rtl/"
sed -i -e 's/^      resync <= 1.b0;/      resync <= $test$plusargs("fault_resync") ? fc_resync : 1'"'"'b0;/' \
       -e 's/^      pending <= 1.b0;/      pending <= $test$plusargs("fault_pending") ? cfg_commit || (pending \&\& !block_load) : 1'"'"'b0;/' \
       "$out/rtl/finder_control.sv"
sed -i -e 's/(forward && (cluster_target\[0\] == 1.(buffer))/(forward \&\& ((cluster_target[0] == 1'"'"'(buffer)) || ($test$plusargs("fault_forward") \&\& buffer == 0))/' \
       "$out/rtl/cluster_ring.sv"
sed -i -e 's/(position\[8:0\] <= 9.d6)/(position[8:0] <= ($test$plusargs("fault_low_side") ? 9'"'"'d4 : 9'"'"'d6))/' \
       -e 's/assign best = smaller(smaller(group_best\[0\], group_best\[1\]), group_best\[2\]);/assign best = smaller((group_best[1] < ($test$plusargs("fault_group") ? {group_best[0][4], 1'"'"'b0, group_best[0][2:0]} : group_best[0])) ? group_best[1] : group_best[0], group_best[2]);/' \
       "$out/rtl/correlator.sv"
changed=0
for file in finder_control cluster_ring correlator; do
  changed=$((changed + $(diff "rtl/$file.sv" "$out/rtl/$file.sv" | grep -c '^>')))
done
if [ "$changed" -ne 5 ]; then
  echo "FAIL  faults: the edits changed $changed lines, not 5"
  echo "BENCH FAULT FAIL"
  exit 1
fi

# build
if ! scripts/sim/build_bench.sh "$out" "$out/rtl"; then
  echo "BENCH FAULT FAIL"
  exit 1
fi

# runs: test, fault (none for the copies as they stand), expected verdict
status=0
while read -r test fault expected; do
  name=$test${fault:+.$fault}
  arguments=(+test=$test)
  [ "$fault" = none ] && name=$test || arguments+=(+$fault)
  timeout 120 "$out/obj/bench" "${arguments[@]}" > "$out/$name.log" 2>&1
  # a run that ends in neither verdict (a crash or the time-out) counts for no fault
  if grep -q "BENCH FAIL" "$out/$name.log"; then
    got=fail
  elif grep -q "^BENCH PASS" "$out/$name.log"; then
    got=pass
  else
    got=broken
  fi
  if [ "$got" = "$expected" ]; then
    echo "PASS  $name: the run ${got}ed"
  else
    echo "FAIL  $name: the run ended $got where it should $expected, see $out/$name.log"
    status=1
  fi
  [ "$got" = fail ] && grep -m 1 "^ERROR" "$out/$name.log" | sed 's/^/      /'
done <<'EOF'
ring none pass
reset_core none pass
ring fault_forward fail
ring fault_low_side fail
ring fault_group fail
reset_core fault_resync fail
reset_core fault_pending fail
EOF
[ $status -eq 0 ] && echo "BENCH FAULT PASS" || echo "BENCH FAULT FAIL"
exit $status
