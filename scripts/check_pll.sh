#!/bin/sh
# usage: check_pll.sh FINAL.odb PLL_TSV...
# Each PLL_TSV is written by a flat timing session (scripts/check_flat_timing.tcl), one for
# every mode and corner.
set -u
odb=$1
shift
setup_window=1.5
hold_window=0.5

status=0
layout=$(openroad -no_init -exit -db "$odb" "$(dirname "$0")/check_pll_layout.tcl" 2>&1)
echo "$layout" | grep -E '^(PASS|FAIL|      )'
[ "$(echo "$layout" | tail -n 1)" = "PASS  pll layout" ] || status=1

# interface timing in every mode and corner
if [ $# -eq 0 ]; then
  echo "FAIL  pll timing: no session"
  exit 1
fi
for table in "$@"; do
  session=$(basename "$(dirname "$table")")
  if [ ! -s "$table" ]; then
    echo "FAIL  pll timing $session: $table missing"
    status=1
    continue
  fi
  awk -F '\t' -v session="$session" -v setup_window=$setup_window -v hold_window=$hold_window '
    function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
    NR == 1 { next }
    {
      pins++
      if (!number($2) || !number($3)) { bad++; print "      " session ": " $1 " not timed (" $2 ", " $3 ")"; next }
      if ($2 < setup_worst || pins == 1) setup_worst = $2
      if ($3 < hold_worst || pins == 1) hold_worst = $3
      if ($2 < 0 || $3 < 0) { bad++; print "      " session ": " $1 " setup " $2 " ns, hold " $3 " ns" }
      if ($1 ~ /^u_pll\//) {
        pll++
        if (!number($4) || !number($5) || $4 < setup_window || $5 < hold_window) {
          bad++; print "      " session ": " $1 " library asks setup " $4 " ns and hold " $5 " ns"
        }
      }
    }
    END {
      ok = (bad == 0 && pins == 19 && pll == 9)
      printf "%s  pll timing %-12s %d pins, worst setup %.3f ns, worst hold %.3f ns\n", ok ? "PASS" : "FAIL", session, pins, setup_worst, hold_worst
      exit !ok
    }' "$table" || status=1
done

if [ $status -ne 0 ]; then
  echo "FAIL  pll: keep-out, supply or interface timing"
  exit 1
fi
echo "PASS  pll: keep-out, supply and interface timing in $# sessions"
