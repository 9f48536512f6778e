#!/usr/bin/env bash
# The release run behind make signoff, in lanes: the simulations and the partition's sign-off run
# beside the top's layout, which sets the run's length (about four and a half hours on 15 cores,
# most of it the partition's and the top's flows and the top's ten repair rounds). Each lane runs
# its steps in turn through scripts/ci.sh, which keeps going after a failure; the last line counts
# every step of every lane, and the run exits non-zero if any failed.
#   simulation         four-state, its fault, the merger's testbench, the bench's planted faults, the
#                      ring code's testbench, wrap (no layout)
#   partition          the partition from the RTL to its signed-off layout
#   partition checks   its sign-off run, scan shift, the stricter antenna deck, the SRAM input
#                      diodes, and its routed picture with the spare clusters marked with the
#                      picture's planted faults, once the partition is built
#   top                the partition's views, the top from the RTL through its repair rounds
#   top checks         the own checks and the scan shift of the top, on the last round's extraction
#                      and the partition's sign-off parasitics, the stricter antenna deck on the
#                      top's GDS, the hand-off views, and the top's routed picture with its spare
#                      clusters marked
#   top sign-off       the top's whole sign-off run, whose LVS and DRC read the partition's
#                      layout, then the proofs of the mutants that the draws of both levels leave,
#                      and the proof check's planted faults
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff/steps
mkdir -p "${logs}"
lane() {
  local name=$1
  shift
  STEP_LOGS="${logs}" STEP_LABEL="${name}" scripts/ci.sh "$@" >"${logs}/lane_${name}.log" 2>&1
  echo "lane ${name}: $(tail -n 1 "${logs}/lane_${name}.log")"
}

lane simulation four-state four-state-fault merger-wait bench-fault secded wrap &
simulation=$!
lane partition stub_finder-signed
lane partition_checks signoff-stub_finder scan-shift-stub_finder checks-antenna-stub_finder checks-sram-diodes \
  pictures-stub_finder pictures-fault &
partition_checks=$!
lane top event_builder-abstract event_builder-signed
wait "${partition_checks}"
lane top_checks checks checks-faults scan-shift-event_builder scan-shift-fault checks-antenna-event_builder handoff \
  pictures-event_builder &
top_checks=$!
lane top_signoff signoff-event_builder mutant-proofs mutant-proofs-fault
wait "${top_checks}" "${simulation}"

passed=0
failed=0
opened=0
for name in simulation partition partition_checks top top_checks top_signoff; do
  log="${logs}/lane_${name}.log"
  grep '^=== .*: \(PASS\|FAIL\|OPEN\).* in' "${log}"
  summary=$(tail -n 1 "${log}")
  if [[ "${summary}" =~ ([0-9]+)\ passed,\ ([0-9]+)\ failed ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    if [[ "${summary}" =~ ([0-9]+)\ open ]]; then
      opened=$((opened + BASH_REMATCH[1]))
    fi
  else
    echo "lane ${name} left no summary: ${summary}"
    failed=$((failed + 1))
  fi
done
if [ "${opened}" -gt 0 ]; then
  echo "signoff: ${passed} passed, ${failed} failed, ${opened} open"
else
  echo "signoff: ${passed} passed, ${failed} failed"
fi
[ "${failed}" -eq 0 ]
