#!/usr/bin/env bash
# Runs each landing check in turn and keeps going after a failure, so that
# one log shows every result. Exits non-zero if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs="${STEP_LOGS:-build/ci}"
mkdir -p "${logs}"
passed=0
failed=0
failures=()

for step in "$@"; do
  log="${logs}/${step}.log"
  start=$(date +%s)
  echo "=== ${step}"
  if make --no-print-directory "${step}" >"${log}" 2>&1; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    failures+=("${step}")
    result=FAIL
  fi
  tail -n 5 "${log}"
  echo "=== ${step}: ${result} in $(( $(date +%s) - start )) s (log ${log})"
done

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${STEP_LABEL:-ci}: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
