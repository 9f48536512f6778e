#!/bin/sh
# usage: budget_margins_fault.sh OUT
# scripts/budget_margins.py on planted boundary.tsv files, which need no layout: a clean set of six
# sessions must pass with the least margin that was planted, and each fault must fail it: a session
# left out, a line cut short, a figure that is not a number (nan), a row called met whose figures are over
# budget, a port over budget, and an instance with no clocked port.
set -u
out=$1
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"

header="instance	port	direction	arrival_from_clock_pin_ns	arrival_from_mean_ns	left_outside_ns	budget_ns	setup_slack_ns	hold_slack_ns	result"
# clean: per instance one input (budget 5.0) and one output (budget 1.5); u_finder2's output in
# func_slow is the least, 0.120 ns left over its budget
plant() {
  set_dir=$1
  for session in func_slow func_fast bypass_slow bypass_fast scan_slow scan_fast; do
    mkdir -p "$set_dir/$session"
    {
      echo "$header"
      for index in 0 1 2 3; do
        printf 'u_finder%s\tstub_valid\tinput\t4.100\t4.000\t-\t5.0\t1.000\t0.200\tmet\n' "$index"
        if [ "$session" = func_slow ] && [ "$index" = 2 ]; then
          printf 'u_finder%s\tevent_late[2]\toutput\t5.500\t5.400\t1.620\t1.5\t0.300\t0.150\tmet\n' "$index"
        else
          printf 'u_finder%s\tevent_late[2]\toutput\t3.500\t3.400\t3.620\t1.5\t0.300\t0.150\tmet\n' "$index"
        fi
        printf 'u_finder%s\tscan_out[0]\toutput\t-\t-\t-\t-\t-\t-\tunclocked\n' "$index"
      done
    } > "$set_dir/$session/boundary.tsv"
  done
}
files() {
  for session in func_slow func_fast bypass_slow bypass_fast scan_slow scan_fast; do
    [ -f "$1/$session/boundary.tsv" ] && printf '%s ' "$1/$session/boundary.tsv"
  done
}

status=0
plant "$out/clean"
# shellcheck disable=SC2046
$python scripts/budget_margins.py "$out/clean.rst" "a planted run" $(files "$out/clean") > "$out/clean.log" 2>&1
if grep -q '^PASS  budget margins: 6 sessions, least +0.120 ns (func, slow, u_finder2 event_late\[2\])' "$out/clean.log" \
  && grep -q '^     - +0.120 (``event_late\[2\]``)$' "$out/clean.rst"; then
  echo "PASS  clean: passes with the planted least margin, +0.120 ns on u_finder2 event_late[2]"
else
  echo "FAIL  clean: the planted clean set did not pass with its least margin"
  sed 's/^/      /' "$out/clean.log"
  status=1
fi

fault() {
  name=$1
  text=$2
  # shellcheck disable=SC2046
  if $python scripts/budget_margins.py "$out/$name.rst" "a planted run" $(files "$out/$name") > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on $text"
    status=1
  elif grep -q '^FAIL  budget margins: ' "$out/$name.log"; then
    echo "PASS  $name: fails on $text"
    sed 's/^/      /' "$out/$name.log"
  else
    echo "FAIL  $name: the check stopped without its verdict on $text"
    sed 's/^/      /' "$out/$name.log"
    status=1
  fi
}

plant "$out/missing"
rm "$out/missing/scan_fast/boundary.tsv"
fault missing "a session left out"

plant "$out/short"
printf 'u_finder1\tstub_valid\tinput\t4.100\n' >> "$out/short/bypass_fast/boundary.tsv"
fault short "a line cut short"

plant "$out/figure"
sed -i '2s/\t4\.000\t/\tnan\t/' "$out/figure/func_fast/boundary.tsv"
fault figure "a figure that is not a number (nan)"

plant "$out/mislabelled"
printf 'u_finder3\tstub_valid\tinput\t5.400\t5.300\t-\t5.0\t1.000\t0.200\tmet\n' >> "$out/mislabelled/scan_slow/boundary.tsv"
fault mislabelled "a row called met that is 0.3 ns over budget"

plant "$out/over"
printf 'u_finder0\tstub_chip[5]\toutput\t6.500\t6.400\t1.400\t1.5\t0.100\t0.150\tover budget\n' >> "$out/over/func_slow/boundary.tsv"
fault over "a port over budget"

plant "$out/unclocked"
sed -i '/^u_finder1\t/d' "$out/unclocked/bypass_slow/boundary.tsv"
printf 'u_finder1\tstub_valid\tinput\t-\t-\t-\t-\t-\t-\tunclocked\n' >> "$out/unclocked/bypass_slow/boundary.tsv"
fault unclocked "an instance with no clocked port"

if [ $status -eq 0 ]; then
  echo "PASS  budget margins fault: the clean set passes and each of six faults fails"
else
  echo "FAIL  budget margins fault"
fi
exit $status
