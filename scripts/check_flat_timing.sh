#!/bin/sh
# usage: check_flat_timing.sh SESSION_LOG...
set -u
status=0
printf "%-12s %-52s %-52s %s\n" session setup hold "ports over budget"
for log in "$@"; do
  session=$(basename "$(dirname "$log")")
  last=$(tail -n 1 "$log" 2>/dev/null)
  case "$last" in
    "PASS  flat timing "*|"FAIL  flat timing "*) ;;
    *)
      echo "FAIL  $session: the session did not finish ($log)"
      status=1
      continue
      ;;
  esac
  setup=$(sed -n 's/^\(PASS\|FAIL\)  setup  *//p' "$log")
  hold=$(sed -n 's/^\(PASS\|FAIL\)  hold  *//p' "$log")
  over=$(sed -n 's/^\(PASS \|FAIL \|     \) budgets \(u_finder[0-3]\) .*, \([0-9]*\) ports over.*/\2:\3/p' "$log" | tr '\n' ' ')
  printf "%-12s %-52s %-52s %s\n" "$session" "$setup" "$hold" "$over"
  grep '^FAIL  ' "$log" | grep -v '^FAIL  flat timing' | sed "s/^/      $session: /"
  case "$last" in
    PASS*) ;;
    *) status=1 ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "FAIL  flat timing: no session"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL  flat timing: $# sessions, see above"
  exit 1
fi
echo "PASS  flat timing: $# sessions"
