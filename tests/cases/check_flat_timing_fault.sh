#!/bin/sh
# usage: CHECK_TOP_NETLIST=... CHECK_TOP_SPEF=... CHECK_FINDER_NETLIST=... CHECK_FINDER_SPEF=... check_flat_timing_fault.sh OUT
# The flat timing check must fail on a core clock twice as fast, on setup, on a partition
# SPEF that lacks some nets, on parasitics, and on a budget table that gives the outside 1 ns of
# every port, on budgets. Each is judged in func at the slow corner.
set -u
out=$1
rm -rf "$out"
mkdir -p "$out/fast_clock" "$out/missing_parasitics" "$out/tight_budgets"

sed 's/-multiply_by 3/-multiply_by 6/' constraints/event_builder_func.sdc > "$out/fast_clock/event_builder_func.sdc"
awk '/^\*D_NET/ { nets++ } nets >= 1 && nets <= 200 { next } { print }' \
  "$CHECK_FINDER_SPEF" > "$out/missing_parasitics/stub_finder.spef"
sed 's/^    func   {resync 6.3 \* 5.0}$/    func   {* 1.0}/' constraints/stub_finder_budgets.tcl > "$out/tight_budgets/budgets.tcl"
if cmp -s constraints/stub_finder_budgets.tcl "$out/tight_budgets/budgets.tcl"; then
  echo "FAIL  tight_budgets: the budget table was not changed"
  exit 1
fi

status=0
for case in fast_clock:setup missing_parasitics:parasitics tight_budgets:budgets; do
  fault=${case%%:*}
  item=${case##*:}
  sdc=constraints/event_builder_func.sdc
  spef=$CHECK_FINDER_SPEF
  [ "$fault" = fast_clock ] && sdc=$out/fast_clock/event_builder_func.sdc
  [ "$fault" = missing_parasitics ] && spef=$out/missing_parasitics/stub_finder.spef
  budgets=constraints/stub_finder_budgets.tcl
  [ "$fault" = tight_budgets ] && budgets=$out/tight_budgets/budgets.tcl
  CHECK_BUDGETS=$budgets CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=$sdc CHECK_FINDER_SPEF=$spef CHECK_REPORTS=$out/$fault \
    sta -no_init -exit -threads 1 scripts/check_flat_timing.tcl > "$out/$fault/session.log" 2>&1
  sh scripts/check_flat_timing.sh "$out/$fault/session.log" > "$out/$fault/check.log" 2>&1
  checked=$?
  if [ $checked -ne 0 ] && grep -q "^FAIL  $item " "$out/$fault/session.log"; then
    echo "PASS  $fault: the check fails on $item"
    grep "^FAIL  $item " "$out/$fault/session.log" | sed 's/^/      /'
  else
    echo "FAIL  $fault: the check did not fail on $item"
    status=1
  fi
done
exit $status
