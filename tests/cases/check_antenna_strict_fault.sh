#!/bin/sh
# usage: check_antenna_strict_fault.sh OUT
# The judge of the stricter antenna deck (scripts/antenna_strict.py) on planted reports, written
# here in the deck's report format: it must fail on a gate over 220 on Metal4, on an item that
# carries no ratio for its rule, on a via rule's item, on a log that stops before the last rule and
# on a report without the deck's categories; it must pass a report without items and one whose only
# gate is at 210 on Metal2, which 'signoff help closing' lets stand.
set -u
out=$1
mkdir -p "$out"
python=${PYTHON_EXE:-python3}

report() {
  # report FILE CATEGORIES ITEMS
  {
    echo '<?xml version="1.0" encoding="utf-8"?>'
    echo '<report-database><description>planted</description><top-cell>planted</top-cell><categories>'
    for name in $2; do echo "<category><name>$name</name><description>$name</description></category>"; done
    echo '</categories><cells><cell><name>planted</name></cell></cells><items>'
    printf '%s\n' "$3"
    echo '</items></report-database>'
  } > "$1"
}
item() {
  # item RULE VALUE...
  rule=$1
  shift
  printf "<item><category>'%s'</category><cell>planted</cell><values>" "$rule"
  printf '<value>polygon: (10.53,20.33;10.53,20.89;10.66,20.89;10.66,20.33)</value>'
  for value in "$@"; do printf '<value>%s</value>' "$value"; done
  printf '</values></item>'
}
categories="Ant.a Ant.b_Metal2 Ant.b_Metal4 Ant.d_Via2 Ant.i"
echo "Executing rule Ant.h" > "$out/short.log"
{ cat "$out/short.log"; echo "Executing rule Ant.i"; } > "$out/full.log"

report "$out/over.lyrdb" "$categories" "$(item Ant.b_Metal4 '[#m4_ratio] float: 290' '[#sum_m1_m4] float: 300.5')"
report "$out/unread.lyrdb" "$categories" "$(item Ant.b_Metal4 '[#m4_ratio] float: 290')"
report "$out/via.lyrdb" "$categories" "$(item Ant.d_Via2 '[#sum_v1_v2] float: 25')"
report "$out/clean.lyrdb" "$categories" ""
report "$out/nocategories.lyrdb" "Ant.a" ""
report "$out/tolerated.lyrdb" "$categories" "$(item Ant.b_Metal2 '[#m2_ratio] float: 209' '[#sum_m1_m2] float: 210')"

status=0
expect() {
  # expect NAME WANTED REPORT LOG
  "$python" scripts/antenna_strict.py "$3" "$4" > "$out/$1.txt" 2>&1
  got=$?
  if [ "$2" = fail ] && [ $got -eq 1 ] && grep -q '^FAIL  antenna' "$out/$1.txt"; then
    echo "PASS  $1: the judge fails it"
  elif [ "$2" = pass ] && [ $got -eq 0 ] && grep -q '^PASS  antenna' "$out/$1.txt"; then
    echo "PASS  $1: the judge passes it"
  else
    echo "FAIL  $1: wanted $2, the judge exited with $got"
    sed 's/^/      /' "$out/$1.txt"
    status=1
  fi
}
expect over fail "$out/over.lyrdb" "$out/full.log"
expect unread fail "$out/unread.lyrdb" "$out/full.log"
expect via fail "$out/via.lyrdb" "$out/full.log"
expect short_log fail "$out/clean.lyrdb" "$out/short.log"
expect no_categories fail "$out/nocategories.lyrdb" "$out/full.log"
expect clean pass "$out/clean.lyrdb" "$out/full.log"
expect tolerated pass "$out/tolerated.lyrdb" "$out/full.log"
exit $status
