#!/usr/bin/env bash
# Runs each landing check in turn and keeps going after a failure, so that
# one log shows every result. Exits non-zero if any step failed. A step that is listed in
# signoff/pending under its own name is still run, and counts as open when it fails and as failed
# when it passes, since its row must then go.
set -uo pipefail
cd "$(dirname "$0")/.."

logs="${STEP_LOGS:-build/ci}"
mkdir -p "${logs}"
passed=0
failed=0
failures=()
opened=()
listed=$(awk '!/^#/ && NF {print $1}' signoff/pending 2>/dev/null)

for step in "$@"; do
  log="${logs}/${step}.log"
  start=$(date +%s)
  echo "=== ${step}"
  pending=0
  grep -qx -- "${step}" <<<"${listed}" && pending=1
  if make --no-print-directory "${step}" >"${log}" 2>&1; then
    if [ "${pending}" -eq 1 ]; then
      failed=$((failed + 1))
      failures+=("${step}")
      result="FAIL (passes, but signoff/pending lists it)"
    else
      passed=$((passed + 1))
      result=PASS
    fi
  elif [ "${pending}" -eq 1 ]; then
    opened+=("${step}")
    result="OPEN (listed in signoff/pending)"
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
if [ "${#opened[@]}" -gt 0 ]; then
  echo "open steps: ${opened[*]}"
  echo "${STEP_LABEL:-ci}: ${passed} passed, ${failed} failed, ${#opened[@]} open"
else
  echo "${STEP_LABEL:-ci}: ${passed} passed, ${failed} failed"
fi
[ "${failed}" -eq 0 ]
