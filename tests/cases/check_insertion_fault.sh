#!/bin/sh
# usage: CHECK_TOP_NETLIST=... CHECK_TOP_SPEF=... CHECK_FINDER_NETLIST=... CHECK_FINDER_SPEF=... check_insertion_fault.sh OUT
# The insertion check must fail on a top netlist whose clock reaches one partition through
# eight delay cells more, at the slow corner.
set -u
out=$1
rm -rf "$out"
mkdir -p "$out"

python3 tests/cases/insertion_fault_slow_branch.py "$CHECK_TOP_NETLIST" "$out/event_builder.v" || {
  echo "FAIL  slow_branch: the faulty netlist was not written"
  exit 1
}
CHECK_CORNER=slow CHECK_SDC=constraints/event_builder_func.sdc CHECK_TOP_NETLIST=$out/event_builder.v CHECK_REPORTS=$out \
  sta -no_init -exit -threads 1 scripts/check_insertion.tcl > "$out/session.log" 2>&1
checked=$?
if [ $checked -ne 0 ] && tail -n 1 "$out/session.log" | grep -q "^FAIL  insertion slow: .* at u_finder2/"; then
  echo "PASS  slow_branch: the check fails on insertion"
  tail -n 1 "$out/session.log" | sed 's/^/      /'
  exit 0
fi
echo "FAIL  slow_branch: the check did not fail on insertion at u_finder2"
tail -n 1 "$out/session.log" | sed 's/^/      /'
exit 1
